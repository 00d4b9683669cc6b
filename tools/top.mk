# Top level: the lane's early views, synthesis and layout stages. The
# Makefile includes this file after tools.mk and its lane section.

.PHONY: top views-lane synth-top floorplan-top pdn-top scan-top place-top picture-top clean-top

TOP := $(BUILD)/trfe
VIEWS := $(BUILD)/trfe_lane_views
TOP_SDC := constraints/trfe.func.sdc
TOP_CONSTRAINTS := $(TOP_SDC) constraints/trfe.shift.sdc constraints/trfe.ports.sdc \
  constraints/trfe.crossings.sdc constraints/derates.sdc
TOP_SETTINGS := flow/load.tcl flow/asap7.tcl flow/trfe.tcl
LANE_VIEWS := $(VIEWS)/trfe_lane_SS.lib $(VIEWS)/trfe_lane.lef

# The top's RTL without the lane's inner modules; the lane's own file stays
# to declare the black box.
LANE_INNER := $(filter-out rtl/trfe_pkg.sv rtl/clock_gate.sv rtl/trfe_lane.sv,$(LANE_RTL))
TOP_RTL ?= $(filter-out $(LANE_INNER),$(if $(wildcard designs/trfe.json),$(call rtl_of,trfe), \
  rtl/trfe_pkg.sv rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/adc_capture.sv \
  rtl/apb_if.sv rtl/trfe_regs.sv rtl/loop_nco.sv rtl/loop_compact.sv rtl/loop_slicer.sv \
  rtl/loop_ped.sv rtl/loop_filter.sv rtl/det_out.sv rtl/lms_update.sv rtl/trfe_lane.sv rtl/trfe.sv))

# Early lane views come from the lane's placed database once it exists, and
# from its floorplan until then.
LANE_VIEW_SOURCE ?= $(if $(wildcard $(LANE)/place.odb),$(LANE)/place.odb,$(LANE)/floorplan.odb)

# The lane's abstract and timing view of one corner, one session each.
# $(call abstract,CORNER)
define abstract
	mkdir -p $(VIEWS)
	env CORNER=$(1) VIEWS=$(VIEWS) SOURCE=$(LANE_VIEW_SOURCE) SDC=$(LANE_SDC) THREADS=$(THREADS) \
	  $(PNR) -exit flow/abstract.tcl > $(VIEWS)/abstract_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract_$(1).log; exit 1; }
endef

$(LANE_VIEWS) &: $(LANE_VIEW_SOURCE) $(LANE_CONSTRAINTS) flow/abstract.tcl flow/asap7.tcl
	$(call abstract,SS)

$(VIEWS)/trfe_lane_TT.lib: $(LANE_VIEW_SOURCE) $(LANE_CONSTRAINTS) flow/abstract.tcl flow/asap7.tcl
	$(call abstract,TT)

$(VIEWS)/trfe_lane_FF.lib: $(LANE_VIEW_SOURCE) $(LANE_CONSTRAINTS) flow/abstract.tcl flow/asap7.tcl
	$(call abstract,FF)

# Synthesis of the top, with the lanes as black boxes bound to their slow view
$(TOP)/synth.v: $(TOP_RTL) $(TOP_CONSTRAINTS) tools/synth_top.tcl flow/asap7.tcl $(LANE_VIEWS)
	rm -rf $(TOP)/synth_stages
	mkdir -p $(TOP)/reports
	env OUT=$(TOP) RTL_FILES="$(TOP_RTL)" SDC=$(TOP_SDC) LANE_LIB=$(VIEWS)/trfe_lane_SS.lib \
	  LANE_LEF=$(VIEWS)/trfe_lane.lef THREADS=$(THREADS) \
	  $(SYNTH) --run-record $(TOP)/reports/synth.run.json tools/synth_top.tcl \
	  > $(TOP)/reports/synth.log 2>&1 || { tail -20 $(TOP)/reports/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(TOP)/reports/synth.log

# layout stages
top_layout = $(call layout,$(1),trfe,$(TOP_SDC),$(VIEWS)/trfe_lane_SS.lib,$(VIEWS)/trfe_lane.lef)

$(TOP)/floorplan.odb: $(TOP)/synth.v flow/top_floorplan.tcl $(TOP_SETTINGS)
	$(call top_layout,top_floorplan)

$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/top_pdn.tcl
	$(call top_layout,top_pdn)

$(TOP)/scan.odb: $(TOP)/pdn.odb flow/scan.tcl
	$(call top_layout,scan)

$(TOP)/place.odb: $(TOP)/scan.odb flow/top_place.tcl flow/stitch.tcl
	$(call top_layout,top_place)

# The picture needs the lane's abstract beside the kit's LEFs.
$(TOP)/trfe_place.png: $(TOP)/place.odb flow/picture.tcl
	env DEF=$(TOP)/place.def IMAGE=$@ RESOLUTION=0.12 EXTRA_LEFS=$(VIEWS)/trfe_lane.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(TOP)/trfe_place.log 2>&1 \
	  || { tail -20 $(TOP)/trfe_place.log; exit 1; }

views-lane: $(LANE_VIEWS) $(VIEWS)/trfe_lane_TT.lib $(VIEWS)/trfe_lane_FF.lib
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/place.odb
picture-top: $(TOP)/trfe_place.png
top: views-lane place-top picture-top

clean-top:
	rm -rf $(TOP) $(VIEWS)
