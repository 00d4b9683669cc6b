# Viviers-TRFE: synthesis and layout of the lane partition and the top

SHELL := /bin/bash
THREADS ?= 8
BUILD := build

include tools/tools.mk

.PHONY: all lane ci-lane clean-lane
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane picture-lane check-lane equiv-lane

all: lane

# RTL of a level, as its design file lists it
rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Lane partition

LANE := $(BUILD)/trfe_lane
LANE_RTL ?= $(call rtl_of,trfe_lane)
LANE_SDC := constraints/trfe_lane.func.sdc
LANE_CONSTRAINTS := $(LANE_SDC) constraints/trfe_lane.shift.sdc constraints/trfe_lane.ports.sdc constraints/derates.sdc
LANE_SETTINGS := flow/load.tcl flow/asap7.tcl flow/trfe_lane.tcl

$(LANE)/synth.v: $(LANE_RTL) $(LANE_CONSTRAINTS) tools/synth.tcl flow/asap7.tcl
	$(call synthesize,trfe_lane,$(LANE),$(LANE_RTL),$(LANE_SDC),,,)

$(LANE)/floorplan.odb: $(LANE)/synth.v flow/floorplan.tcl $(LANE_SETTINGS)
	$(call layout,floorplan,trfe_lane,$(LANE_SDC),,)

$(LANE)/pdn.odb: $(LANE)/floorplan.odb flow/pdn.tcl
	$(call layout,pdn,trfe_lane,$(LANE_SDC),,)

$(LANE)/scan.odb: $(LANE)/pdn.odb flow/scan.tcl
	$(call layout,scan,trfe_lane,$(LANE_SDC),,)

$(LANE)/place.odb: $(LANE)/scan.odb flow/place.tcl flow/stitch.tcl
	$(call layout,place,trfe_lane,$(LANE_SDC),,)

$(BUILD)/trfe_lane_place.png: $(LANE)/place.odb flow/picture.tcl
	$(call picture,$(LANE)/place.def,$@)

synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
pdn-lane: $(LANE)/pdn.odb
scan-lane: $(LANE)/scan.odb
place-lane: $(LANE)/place.odb
picture-lane: $(BUILD)/trfe_lane_place.png
lane: place-lane picture-lane

check-lane: $(LANE)/place.odb scripts/check_floorplan.tcl
	$(call check_floorplan,trfe_lane)

equiv-lane: $(LANE)/place.odb tools/reference.tcl tools/equiv_netlist.tcl
	$(call prove,trfe_lane,$(LANE_RTL),place)

# Continuous integration: the lane from RTL through global placement, its
# equivalence with the RTL and the floorplan check, from a clean build.
ci-lane:
	rm -rf $(LANE)
	time $(MAKE) --no-print-directory place-lane
	time $(MAKE) --no-print-directory equiv-lane
	time $(MAKE) --no-print-directory check-lane

clean-lane:
	rm -rf $(LANE) $(BUILD)/trfe_lane_place.png
