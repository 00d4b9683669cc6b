# Top from its placed database to GDS, and its sign-off run
# The Makefile includes this file after its top section, whose variables
# (TOP, TOP_SDC, TOP_LAYOUT, VIEWS, LANE) the rules below expand when they
# are read.

KLAYOUT ?= klayout
ifndef KLAYOUT_VERSION
KLAYOUT_VERSION = $(eval KLAYOUT_VERSION := $$(shell $(KLAYOUT) -v))$(KLAYOUT_VERSION)
endif

.PHONY: cts-top global-route-top route-top finish-top gds-top pictures-top congestion-top balance-top signoff-top

# The lane's routed views once they stand, else the placed ones. The stages
# from the clock tree on read them by corner, and the GDS takes the routed
# lane's layout.
ROUTED_LANE_VIEWS := $(LANE)/views
TOP_LANE_VIEWS := $(if $(wildcard $(ROUTED_LANE_VIEWS)/trfe_lane_FF.lib),$(ROUTED_LANE_VIEWS),$(VIEWS))
TOP_LANE_FILES := $(addprefix $(TOP_LANE_VIEWS)/,trfe_lane.lef trfe_lane_SS.lib trfe_lane_FF.lib)
LANE_GDS_FILE := $(LANE)/final.gds
TOP_LANE_GDS := $(TOP)/trfe_lane.gds

# Every stage from the tree on times both modes at both corners.
TOP_MODES := $(TOP_LAYOUT) flow/scenes.tcl flow/lane_clock.tcl $(call with_sourced,constraints/trfe.shift.sdc) \
  $(TOP_LANE_FILES)

# One stage of the top with the lane's views by corner; the slow one is
# among the kit's libraries then, not an extra library.
# $(call top_routed,STAGE)
top_routed = $(call layout,$(1),trfe,$(TOP_SDC),,)

$(STAMPS)/trfe.cts: $(TOP)/place.odb flow/top_cts.tcl tools/top_hooks.tcl $(TOP_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(TOP)/cts.odb $(TOP)/cts.def &: export LANE_VIEWS := $(TOP_LANE_VIEWS)
$(TOP)/cts.odb $(TOP)/cts.def &: export PNR_HOOKS := tools/top_hooks.tcl
$(TOP)/cts.odb $(TOP)/cts.def &: $(STAMPS)/trfe.cts
	$(call top_routed,top_cts)

# A global route with overflow stops here, before the detailed route.
$(STAMPS)/trfe.global_route: $(TOP)/cts.odb flow/top_global_route.tcl $(TOP_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(TOP)/global_route.odb $(TOP)/global_route.def $(TOP)/global_route.guide &: export LANE_VIEWS := $(TOP_LANE_VIEWS)
$(TOP)/global_route.odb $(TOP)/global_route.def $(TOP)/global_route.guide &: $(STAMPS)/trfe.global_route
	$(call top_routed,top_global_route)

$(STAMPS)/trfe.route: $(TOP)/global_route.odb $(TOP)/global_route.guide flow/route.tcl $(TOP_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(TOP)/route.odb $(TOP)/route.def &: export LANE_VIEWS := $(TOP_LANE_VIEWS)
$(TOP)/route.odb $(TOP)/route.def &: $(STAMPS)/trfe.route
	$(call top_routed,route)

# The lane's layout as the top's GDS merge takes it.
$(STAMPS)/trfe.lane_gds: $(LANE_GDS_FILE) flow/lane_gds.py FORCE
	$(call stamp,$(KLAYOUT_VERSION))
$(TOP_LANE_GDS): $(STAMPS)/trfe.lane_gds
	mkdir -p $(TOP)/reports
	$(KLAYOUT) -zz -r flow/lane_gds.py -rd lane=$(LANE_GDS_FILE) -rd out=$@ > $(TOP)/reports/lane_gds.log 2>&1 \
	  || { tail -20 $(TOP)/reports/lane_gds.log; exit 1; }

# The final revision closes its last electrical misses by an ECO on the
# routed database, and finishes from that.
$(STAMPS)/trfe.eco: $(TOP)/route.odb flow/eco_repair.tcl $(TOP_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(TOP)/eco.odb $(TOP)/eco.def &: export LANE_VIEWS := $(TOP_LANE_VIEWS)
$(TOP)/eco.odb $(TOP)/eco.def &: $(STAMPS)/trfe.eco
	$(call top_routed,eco_repair)

$(STAMPS)/trfe.finish: $(TOP)/$(ROUTED_STAGE).odb flow/finish.tcl $(TOP_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS) $(TOP_LANE_GDS))
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_views.txt &: export ROUTED_STAGE := $(ROUTED_STAGE)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_views.txt &: export LANE_VIEWS := $(TOP_LANE_VIEWS)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_views.txt &: export LANE_GDS := $(TOP_LANE_GDS)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_views.txt &: $(STAMPS)/trfe.finish
	$(call top_routed,finish)

# GDS: the routed DEF with the kit's cell layouts and the lane's merged in.
$(STAMPS)/trfe.gds: $(TOP)/final.def $(TOP)/final_views.txt flow/merge_gds.py $(TOP_LANE_GDS) FORCE
	$(call stamp,$(KLAYOUT_VERSION))
$(TOP)/final.gds: $(STAMPS)/trfe.gds
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd views=$(TOP)/final_views.txt -rd layout=$(TOP)/final.def \
	  -rd top=trfe -rd out=$@ > $(TOP)/reports/merge_gds.log 2>&1 \
	  || { tail -20 $(TOP)/reports/merge_gds.log; exit 1; }

# Lane clock balance on the routed wires, which the routing stages do not
# report themselves.
$(STAMPS)/trfe.balance: $(TOP)/route.odb flow/top_balance.tcl $(TOP_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(TOP)/reports/route_lanes.txt: export LANE_VIEWS := $(TOP_LANE_VIEWS)
$(TOP)/reports/route_lanes.txt: $(STAMPS)/trfe.balance
	$(call top_routed,top_balance)
	grep -E '^route-balance:' $(TOP)/reports/top_balance.log > $@

# Pictures of the routed top and the global route's congestion as figures
# per gcell. The map routes the top again in the open router, which had not
# finished after ten minutes; the global route stage's own report lists
# every gcell over its capacity.
$(STAMPS)/trfe.route_picture: $(TOP)/final.def flow/picture.tcl flow/asap7.tcl $(TOP_LANE_FILES) FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(TOP)/final.png: $(STAMPS)/trfe.route_picture
	$(call picture,$(TOP)/final.def,$@,0.12,$(TOP_LANE_VIEWS)/trfe_lane.lef)

$(STAMPS)/trfe.congestion: $(TOP)/global_route.def flow/congestion.tcl flow/asap7.tcl flow/trfe.tcl $(TOP_LANE_FILES) FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(TOP)/global_route_congestion.csv: $(STAMPS)/trfe.congestion
	env LEVEL=trfe LANE_VIEWS=$(TOP_LANE_VIEWS) DEF=$(TOP)/global_route.def MAP=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -threads $(THREADS) -exit flow/congestion.tcl > $(TOP)/reports/congestion.log 2>&1 \
	  || { tail -20 $(TOP)/reports/congestion.log; exit 1; }
	test -s $@

# Whole sign-off run of the routed top; it empties its own folder. Release
# 1.2's (FIX=1) stands in fix.mk.
ifneq ($(FIX),1)
signoff-top: $(TOP)/final.def $(TOP)/final.gds
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/trfe$(CONFIG_SUFFIX).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/trfe.full \
	  2>&1 | tee $(BUILD)/signoff/trfe.full.log; test $${PIPESTATUS[0]} -eq 0
endif

cts-top: $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.odb $(TOP)/final.v
gds-top: $(TOP)/final.gds
balance-top: $(TOP)/reports/route_lanes.txt
pictures-top: $(TOP)/final.png
congestion-top: $(TOP)/global_route_congestion.csv
