# Hand-off of both routed levels to chip integration: views and pictures
# The Makefile includes this file after its lane, top and routing sections,
# whose variables (BUILD, REV, LANE, TOP, ROUTED_VIEWS, TOP_LANE_VIEWS) the
# rules below expand when they are read. Each revision has its own hand-off
# in $(BUILD)/handoff, one folder a level.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_CORNERS := SS TT FF
PICTURES := $(HANDOFF)/pictures

.PHONY: handoff handoff-lane handoff-top pictures-handoff

# One hand-off session of a level, logged in the level's own hand-off
# folder. A constraint that matches nothing fails it, as in the layout.
# $(call handoff_run,TOOL,SCRIPT,LEVEL,LOG,SETTINGS)
define handoff_run
	mkdir -p $(call level_folder,$(3))/handoff
	env LEVEL=$(3) BUILD=$(call level_folder,$(3)) THREADS=$(THREADS) $(5) $(1) flow/$(2) \
	  > $(call level_folder,$(3))/handoff/$(4).log 2>&1 || { tail -20 $(call level_folder,$(3))/handoff/$(4).log; exit 1; }
	! grep -E '$(UNMATCHED)' $(call level_folder,$(3))/handoff/$(4).log
endef

# A level's build folder; release 1.2's top has its own.
level_folder = $(if $(filter trfe,$(1)),$(TOP),$(BUILD)/$(1))
PNR_SESSION := $(PNR) -exit
OPENROAD_SESSION := $(OPENROAD) -no_init -threads $(THREADS) -exit

copy = mkdir -p $(@D) && cp $< $@

# Every SPEF holds routed nets in picofarads, as sign-off reads them.
# $(call spef_check,FILES)
define spef_check
	for spef in $(1); do \
	  grep -q '^\*D_NET' $$spef && grep -q '^\*C_UNIT 1 PF' $$spef || { echo "$$spef holds no routed net in pF"; exit 1; }; \
	done
endef

# Lane
# Constraints by mode and parasitics by corner from the routed lane; its
# abstract and timing views are the routed ones that the top reads.

LANE_HANDOFF := $(LANE)/handoff
LANE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/trfe_lane_$(corner).spef)

$(HANDOFF_STAMPS)/trfe_lane.sdc: $(LANE)/final.odb flow/handoff.tcl $(LANE_LAYOUT) \
  $(call with_sourced,constraints/trfe_lane.shift.sdc) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE_HANDOFF)/trfe_lane.func.sdc $(LANE_HANDOFF)/trfe_lane.shift.sdc &: $(HANDOFF_STAMPS)/trfe_lane.sdc
	$(call handoff_run,$(PNR_SESSION),handoff.tcl,trfe_lane,sdc_func,SDC=$(LANE_SDC) EXTRA_LIBS=)
	$(call handoff_run,$(PNR_SESSION),handoff.tcl,trfe_lane,sdc_shift,SDC=constraints/trfe_lane.shift.sdc EXTRA_LIBS=)

# The parasitics come from the open extractor with sign-off's settings, so
# that the chip repeats sign-off's timing. laypnr's own extractor read 10%
# more capacitance on the routed lane's database (13.4 against 12.2 pF) and
# 49% more on its DEF.
$(HANDOFF_STAMPS)/trfe_lane.spef: $(LANE)/final.def flow/spef.tcl flow/asap7.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(LANE_SPEFS) &: $(HANDOFF_STAMPS)/trfe_lane.spef
	$(call handoff_run,$(OPENROAD_SESSION),spef.tcl,trfe_lane,spef,DEF=$(LANE)/final.def EXTRA_LEFS= OUT=$(LANE_HANDOFF))
	$(call spef_check,$(LANE_SPEFS))

LANE_DELIVERY := $(HANDOFF)/trfe_lane
LANE_MADE := trfe_lane.func.sdc trfe_lane.shift.sdc $(notdir $(LANE_SPEFS))
LANE_VIEW_FILES := trfe_lane.lef $(notdir $(ROUTED_LANE_LIBS))

$(LANE_DELIVERY)/trfe_lane.gds: $(LANE)/final.gds
	$(copy)
$(LANE_DELIVERY)/trfe_lane.v: $(LANE)/final.v
	$(copy)
$(addprefix $(LANE_DELIVERY)/,$(LANE_MADE)): $(LANE_DELIVERY)/%: $(LANE_HANDOFF)/%
	$(copy)
$(addprefix $(LANE_DELIVERY)/,$(LANE_VIEW_FILES)): $(LANE_DELIVERY)/%: $(ROUTED_VIEWS)/%
	$(copy)

handoff-lane: $(addprefix $(LANE_DELIVERY)/,trfe_lane.gds trfe_lane.v $(LANE_MADE) $(LANE_VIEW_FILES))

# Top
# Constraints by mode, parasitics by corner, and the top's own abstract and
# timing views. Each session reads the lane's routed view of its corner, as
# the top's routing stages do.

TOP_HANDOFF := $(TOP)/handoff
TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/trfe_$(corner).spef)
TOP_CONSTRAINTS := $(call with_sourced,$(TOP_SDC)) $(call with_sourced,constraints/trfe.shift.sdc)

$(HANDOFF_STAMPS)/trfe.sdc: $(TOP)/final.odb flow/handoff.tcl $(TOP_SETTINGS) $(TOP_CONSTRAINTS) \
  $(TOP_LANE_VIEWS)/trfe_lane_SS.lib $(TOP_LANE_VIEWS)/trfe_lane.lef FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(TOP_HANDOFF)/trfe.func.sdc $(TOP_HANDOFF)/trfe.shift.sdc &: $(HANDOFF_STAMPS)/trfe.sdc
	$(call handoff_run,$(PNR_SESSION),handoff.tcl,trfe,sdc_func,SDC=$(TOP_SDC) EXTRA_LIBS= LANE_VIEWS=$(TOP_LANE_VIEWS))
	$(call handoff_run,$(PNR_SESSION),handoff.tcl,trfe,sdc_shift,SDC=constraints/trfe.shift.sdc EXTRA_LIBS= LANE_VIEWS=$(TOP_LANE_VIEWS))

$(HANDOFF_STAMPS)/trfe.spef: $(TOP)/final.def flow/spef.tcl flow/asap7.tcl $(TOP_LANE_VIEWS)/trfe_lane.lef FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(TOP_SPEFS) &: $(HANDOFF_STAMPS)/trfe.spef
	$(call handoff_run,$(OPENROAD_SESSION),spef.tcl,trfe,spef,DEF=$(TOP)/final.def \
	  EXTRA_LEFS=$(TOP_LANE_VIEWS)/trfe_lane.lef OUT=$(TOP_HANDOFF))
	$(call spef_check,$(TOP_SPEFS))

# One corner a session, from the functional constraints without their input
# drivers and on the corner's parasitics; the slow session also writes the
# abstract.
# $(call top_views,CORNER)
top_views = $(call handoff_run,$(PNR_SESSION),top_views.tcl,trfe,views_$(1),CORNER=$(1) SOURCE=$(TOP)/final.odb \
  SDC=$(TOP_SDC) LANE_LIB=$(TOP_LANE_VIEWS)/trfe_lane_$(1).lib SPEF=$(TOP_HANDOFF)/trfe_$(1).spef OUT=$(TOP_HANDOFF))
TOP_VIEW_INPUTS := $(TOP)/final.odb flow/top_views.tcl flow/asap7.tcl flow/trfe.tcl $(call with_sourced,$(TOP_SDC))

$(HANDOFF_STAMPS)/trfe_views.SS: $(TOP_VIEW_INPUTS) $(TOP_HANDOFF)/trfe_SS.spef $(TOP_LANE_VIEWS)/trfe_lane_SS.lib FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP_HANDOFF)/trfe_SS.lib $(TOP_HANDOFF)/trfe.lef &: $(HANDOFF_STAMPS)/trfe_views.SS
	$(call top_views,SS)

$(HANDOFF_STAMPS)/trfe_views.TT: $(TOP_VIEW_INPUTS) $(TOP_HANDOFF)/trfe_TT.spef $(TOP_LANE_VIEWS)/trfe_lane_TT.lib FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP_HANDOFF)/trfe_TT.lib: $(HANDOFF_STAMPS)/trfe_views.TT
	$(call top_views,TT)

$(HANDOFF_STAMPS)/trfe_views.FF: $(TOP_VIEW_INPUTS) $(TOP_HANDOFF)/trfe_FF.spef $(TOP_LANE_VIEWS)/trfe_lane_FF.lib FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP_HANDOFF)/trfe_FF.lib: $(HANDOFF_STAMPS)/trfe_views.FF
	$(call top_views,FF)

TOP_DELIVERY := $(HANDOFF)/trfe
TOP_MADE := trfe.func.sdc trfe.shift.sdc trfe.lef $(notdir $(TOP_SPEFS)) \
  $(foreach corner,$(HANDOFF_CORNERS),trfe_$(corner).lib)

$(TOP_DELIVERY)/trfe.gds: $(TOP)/final.gds
	$(copy)
$(TOP_DELIVERY)/trfe.v: $(TOP)/final.v
	$(copy)
$(addprefix $(TOP_DELIVERY)/,$(TOP_MADE)): $(TOP_DELIVERY)/%: $(TOP_HANDOFF)/%
	$(copy)

handoff-top: $(addprefix $(TOP_DELIVERY)/,trfe.gds trfe.v $(TOP_MADE))

handoff: handoff-lane handoff-top

# Pictures
# Placement density and global route congestion of each routed level, in
# files named by level and revision. Each map goes out as figures per bin
# and KLayout draws them.
# $(call map_picture,LEVEL,MAP,KIND)
define map_picture
	mkdir -p $(PICTURES)
	$(KLAYOUT) -zz -r flow/map_picture.py -rd figures=$(call level_folder,$(1))/handoff/$(2).csv \
	  -rd outline=$(call level_folder,$(1))/handoff/$(2)_outline.txt -rd image=$(PICTURES)/$(1)_$(REV)_$(2).png \
	  -rd kind=$(3) -rd level=$(1) -rd revision=$(REV) > $(call level_folder,$(1))/handoff/$(2)_picture.log 2>&1 \
	  || { tail -20 $(call level_folder,$(1))/handoff/$(2)_picture.log; exit 1; }
	test $$(stat -c %s $(PICTURES)/$(1)_$(REV)_$(2).png) -lt 300000 || { echo "$(1) $(2) picture over 300 kB"; exit 1; }
endef

# $(call density_picture,LEVEL)
define density_picture
	$(call handoff_run,$(PNR_SESSION),density.tcl,$(1),density,SOURCE=$(call level_folder,$(1))/final.odb \
	  MAP=$(call level_folder,$(1))/handoff/density.csv OUTLINE=$(call level_folder,$(1))/handoff/density_outline.txt)
	$(call map_picture,$(1),density,density)
endef

# laypnr writes a global route's congestion report only when the route ends
# with gcell edges over their adjusted tracks, which it tells as GRT-9010, and
# none after a route that ends clean, as the final revision's lane does.
# Without the report, the level's route log must show the stage through to
# its guides, each full route's final congestion table at 0 / 0 / 0, no
# route that ended over capacity (GRT-9010), left overflow behind or kept
# old markers (GRT-1279), no error and no report written; the map then says
# that no gcell was over capacity (ROUTE_OVERFLOW=none). Anything else, a
# missing log too, stops the picture.
# $(call route_without_overflow,REPORT,LOG)
define route_without_overflow
	test -e $(1) || { \
	  test -s $(2) || { echo "$(1) is missing, and so is the route's log $(2)"; exit 1; }; \
	  grep -q '^wrote \S*/global_route\.guide ' $(2) || { echo "$(1) is missing, and $(2) shows no finished route"; exit 1; }; \
	  ! grep -E 'GRT-9010|GRT-1279|tracks of overflow|^\[ERROR|^wrote \S*/global_route_congestion\.rpt ' $(2) \
	    || { echo "$(1) is missing, but $(2) shows the lines above"; exit 1; }; \
	  awk '/GRT-0096\] Final congestion report/ { table = 1 } \
	    table && /^Total / { tables++; table = 0; if ($$(NF-4) == 0 && $$(NF-2) == 0 && $$NF == 0) clean++ } \
	    END { exit !(tables && clean == tables) }' $(2) \
	    || { echo "$(1) is missing, and $(2) holds no final congestion table or one over capacity"; exit 1; }; \
	  echo "$(2): the global route ended with no gcell over capacity, so laypnr wrote no $(notdir $(1))"; \
	}
endef

# The open router's map of the top had not finished after ten minutes, so
# congestion comes from the global route's own guides and report.
# $(call congestion_picture,LEVEL,ROUTE_LOG)
define congestion_picture
	$(call route_without_overflow,$(call level_folder,$(1))/reports/global_route_congestion.rpt,$(call level_folder,$(1))/reports/$(2).log)
	$(call handoff_run,$(PNR_SESSION),guide_congestion.tcl,$(1),congestion,SOURCE=$(call level_folder,$(1))/global_route.odb \
	  GUIDES=$(call level_folder,$(1))/global_route.guide REPORT=$(call level_folder,$(1))/reports/global_route_congestion.rpt \
	  ROUTE_OVERFLOW=$$(test -e $(call level_folder,$(1))/reports/global_route_congestion.rpt || echo none) \
	  MAP=$(call level_folder,$(1))/handoff/congestion.csv OUTLINE=$(call level_folder,$(1))/handoff/congestion_outline.txt)
	$(call map_picture,$(1),congestion,congestion)
endef

DENSITY_INPUTS := flow/density.tcl flow/map_picture.py
CONGESTION_INPUTS := flow/guide_congestion.tcl flow/map_picture.py flow/asap7.tcl

$(HANDOFF_STAMPS)/trfe_lane.density: $(LANE)/final.odb $(DENSITY_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION) $(KLAYOUT_VERSION))
$(PICTURES)/trfe_lane_$(REV)_density.png: $(HANDOFF_STAMPS)/trfe_lane.density
	$(call density_picture,trfe_lane)

$(HANDOFF_STAMPS)/trfe.density: $(TOP)/final.odb $(DENSITY_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION) $(KLAYOUT_VERSION))
$(PICTURES)/trfe_$(REV)_density.png: $(HANDOFF_STAMPS)/trfe.density
	$(call density_picture,trfe)

# The report and the route's log are made with the route's database, which
# stands for them when they are not there yet; the report may never be.
$(HANDOFF_STAMPS)/trfe_lane.congestion: $(LANE)/global_route.odb $(LANE)/global_route.guide \
  $(wildcard $(LANE)/reports/global_route_congestion.rpt $(LANE)/reports/global_route.log) \
  $(CONGESTION_INPUTS) flow/trfe_lane.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(KLAYOUT_VERSION))
$(PICTURES)/trfe_lane_$(REV)_congestion.png: $(HANDOFF_STAMPS)/trfe_lane.congestion
	$(call congestion_picture,trfe_lane,global_route)

$(HANDOFF_STAMPS)/trfe.congestion: $(TOP)/global_route.odb $(TOP)/global_route.guide \
  $(wildcard $(TOP)/reports/global_route_congestion.rpt $(TOP)/reports/top_global_route.log) \
  $(CONGESTION_INPUTS) flow/trfe.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(KLAYOUT_VERSION))
$(PICTURES)/trfe_$(REV)_congestion.png: $(HANDOFF_STAMPS)/trfe.congestion
	$(call congestion_picture,trfe,top_global_route)

pictures-handoff: $(foreach level,trfe_lane trfe,$(foreach map,density congestion,$(PICTURES)/$(level)_$(REV)_$(map).png))
