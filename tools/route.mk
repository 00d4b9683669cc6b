# Lane from its placed database to GDS, its routed views and its sign-off run
# The Makefile includes this file after its lane section, whose variables
# (LANE, LANE_SDC, LANE_LAYOUT) the rules below expand when they are read.

KLAYOUT := klayout
KLAYOUT_VERSION = $(eval KLAYOUT_VERSION := $$(shell $(KLAYOUT) -v))$(KLAYOUT_VERSION)

.PHONY: cts-lane global-route-lane route-lane finish-lane gds-lane pictures-lane routed-views-lane signoff-lane

# Every routing stage times both modes.
LANE_MODES := $(LANE_LAYOUT) flow/scenes.tcl $(call with_sourced,constraints/trfe_lane.shift.sdc)

$(STAMPS)/trfe_lane.cts: $(LANE)/place.odb flow/cts.tcl $(LANE_MODES) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/cts.odb $(LANE)/cts.def &: $(STAMPS)/trfe_lane.cts
	$(call layout,cts,trfe_lane,$(LANE_SDC),,)

$(STAMPS)/trfe_lane.global_route: $(LANE)/cts.odb flow/global_route.tcl $(LANE_MODES) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/global_route.odb $(LANE)/global_route.def $(LANE)/global_route.guide &: $(STAMPS)/trfe_lane.global_route
	$(call layout,global_route,trfe_lane,$(LANE_SDC),,)

$(STAMPS)/trfe_lane.route: $(LANE)/global_route.odb $(LANE)/global_route.guide flow/route.tcl $(LANE_MODES) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/route.odb $(LANE)/route.def &: $(STAMPS)/trfe_lane.route
	$(call layout,route,trfe_lane,$(LANE_SDC),,)

# The final revision closes its last electrical misses by an ECO on the
# routed database, and finishes from that.
$(STAMPS)/trfe_lane.eco: $(LANE)/route.odb flow/eco_repair.tcl flow/vt_recovery.tcl tools/eco_hooks.tcl $(LANE_MODES) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/eco.odb $(LANE)/eco.def &: export PNR_HOOKS := tools/eco_hooks.tcl
$(LANE)/eco.odb $(LANE)/eco.def &: $(STAMPS)/trfe_lane.eco
	$(call layout,eco_repair,trfe_lane,$(LANE_SDC),,)

$(STAMPS)/trfe_lane.finish: $(LANE)/$(ROUTED_STAGE).odb flow/finish.tcl $(LANE_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final_views.txt &: export ROUTED_STAGE := $(ROUTED_STAGE)
$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final_views.txt &: $(STAMPS)/trfe_lane.finish
	$(call layout,finish,trfe_lane,$(LANE_SDC),,)

# GDS: the routed DEF with the kit's cell layouts merged in by KLayout.
$(STAMPS)/trfe_lane.gds: $(LANE)/final.def $(LANE)/final_views.txt flow/merge_gds.py FORCE
	$(call stamp,$(KLAYOUT_VERSION))
$(LANE)/final.gds: $(STAMPS)/trfe_lane.gds
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd views=$(LANE)/final_views.txt -rd layout=$(LANE)/final.def \
	  -rd top=trfe_lane -rd out=$@ > $(LANE)/reports/merge_gds.log 2>&1 \
	  || { tail -20 $(LANE)/reports/merge_gds.log; exit 1; }

# Pictures of the routed lane and of the global route's congestion. The
# map is only filled with the viewer up, which writes no image offscreen,
# so it goes out as figures and KLayout draws them.
$(STAMPS)/trfe_lane.route_picture: $(LANE)/final.def flow/picture.tcl flow/asap7.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(LANE)/final.png: $(STAMPS)/trfe_lane.route_picture
	$(call picture,$(LANE)/final.def,$@,0.04,)

$(STAMPS)/trfe_lane.congestion: $(LANE)/global_route.def flow/congestion.tcl flow/congestion_picture.py \
  flow/asap7.tcl flow/trfe_lane.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION) $(KLAYOUT_VERSION))
$(LANE)/global_route_congestion.csv $(LANE)/global_route_congestion.png &: $(STAMPS)/trfe_lane.congestion
	env LEVEL=trfe_lane DEF=$(LANE)/global_route.def MAP=$(LANE)/global_route_congestion.csv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -threads $(THREADS) -exit flow/congestion.tcl > $(LANE)/reports/congestion.log 2>&1 \
	  || { tail -20 $(LANE)/reports/congestion.log; exit 1; }
	test -s $(LANE)/global_route_congestion.csv
	$(KLAYOUT) -zz -r flow/congestion_picture.py -rd figures=$(LANE)/global_route_congestion.csv \
	  -rd outline=$(LANE)/global_route_congestion_outline.txt -rd image=$(LANE)/global_route_congestion.png \
	  >> $(LANE)/reports/congestion.log 2>&1 || { tail -20 $(LANE)/reports/congestion.log; exit 1; }

# Routed views, one session a corner, from an SDC without the input drivers.
ROUTED_VIEWS := $(LANE)/views
ROUTED_VIEW_INPUTS := $(LANE)/final.odb flow/views.tcl flow/asap7.tcl flow/trfe_lane.tcl $(call with_sourced,$(LANE_SDC))
ROUTED_LANE_LIBS := $(ROUTED_VIEWS)/trfe_lane_SS.lib $(ROUTED_VIEWS)/trfe_lane_TT.lib $(ROUTED_VIEWS)/trfe_lane_FF.lib

# $(call routed_views,CORNER)
routed_views = $(call lane_views,$(1),$(LANE)/final.odb,$(LANE_SDC),$(ROUTED_VIEWS),extracted)

$(STAMPS)/trfe_lane_routed_views.SS: $(ROUTED_VIEW_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION))
$(ROUTED_VIEWS)/trfe_lane_SS.lib $(ROUTED_VIEWS)/trfe_lane.lef $(ROUTED_VIEWS)/trfe_lane_power.txt &: $(STAMPS)/trfe_lane_routed_views.SS
	$(call routed_views,SS)

$(STAMPS)/trfe_lane_routed_views.TT: $(ROUTED_VIEW_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION))
$(ROUTED_VIEWS)/trfe_lane_TT.lib: $(STAMPS)/trfe_lane_routed_views.TT
	$(call routed_views,TT)

$(STAMPS)/trfe_lane_routed_views.FF: $(ROUTED_VIEW_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION))
$(ROUTED_VIEWS)/trfe_lane_FF.lib: $(STAMPS)/trfe_lane_routed_views.FF
	$(call routed_views,FF)

# Whole sign-off run of the routed lane; it empties its own folder.
signoff-lane: $(LANE)/final.def $(LANE)/final.gds
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/trfe_lane$(CONFIG_SUFFIX).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/trfe_lane.full \
	  2>&1 | tee $(BUILD)/signoff/trfe_lane.full.log; test $${PIPESTATUS[0]} -eq 0

cts-lane: $(LANE)/cts.odb
global-route-lane: $(LANE)/global_route.odb $(LANE)/global_route_congestion.png
route-lane: $(LANE)/route.odb
finish-lane: $(LANE)/final.odb $(LANE)/final.v
gds-lane: $(LANE)/final.gds
pictures-lane: $(LANE)/final.png $(LANE)/global_route_congestion.png
routed-views-lane: $(ROUTED_VIEWS)/trfe_lane.lef $(ROUTED_LANE_LIBS) $(ROUTED_VIEWS)/trfe_lane_power.txt
