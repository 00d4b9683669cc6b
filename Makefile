# Viviers-TRFE: the lane partition and the top, from RTL to placement

SHELL := /bin/bash
# Placement repeats exactly only at one thread count, so the flow keeps six.
# CI shares 15 cores: six for the flow, three and six for the function checks.
THREADS ?= 6
SIGNOFF := signoff
# A whole sign-off run has the machine to itself in make signoff. The lane's
# run gave the same figures with 6 and 12 cores, in 21 and 11 minutes.
SIGNOFF_THREADS ?= 12

# Revision: the frozen base, or the final revision (drop). The drop is
# eco/drop.patch on a copy of the base's RTL, model, bench and cases in
# build/drop/src, and is laid out from the base's frozen floorplans, so
# the base must be built first. Each has its own build folder and sign-off
# configurations (signoff/NAME.toml, signoff/NAME_drop.toml).
REV ?= base
ifeq ($(REV),base)
BUILD := build
SRC :=
CONFIG_SUFFIX :=
ROUTED_STAGE := route
TOP_AIM_DERATE :=
else ifeq ($(REV),drop)
BUILD := build/drop
SRC := $(BUILD)/src/
CONFIG_SUFFIX := _drop
ROUTED_STAGE := eco
FROZEN := build
# The drop's top met the clock in synthesis with nothing to spare, and its
# layout then leaned on SLVT beyond the specification's share. Its synthesis
# aims 5% beyond the layout's late derate, as the lane's does.
TOP_AIM_DERATE := 1.10
else
$(error REV is base or drop, not $(REV))
endif
STAMPS := $(BUILD)/stamps

# Release 1.2 (FIX=1): eco/bus_reset.patch on a copy of the revision's
# sources in fix/src of its build folder, built as an ECO into the
# revision's released and routed top, in fix/trfe. The lane and its views
# stay the revision's own, and no stage of release 1.1 runs again. The
# final revision adds its own bench and cases (eco/bus_reset_drop.patch).
# HOLD=1 adds the delay hold (eco/hold.patch, eco/hold_drop.patch), which is
# being developed for release 1.3, in hold/ of the build folder; its function
# checks and model tests run, and its layout has not been rebuilt on
# release 1.2.
FIX ?=
HOLD ?=
FIX_SUFFIX :=
ifeq ($(FIX),1)
FIX_NAME := $(if $(filter 1,$(HOLD)),hold,fix)
FIX_SUFFIX := _$(FIX_NAME)
FIX_BUILD := $(BUILD)/$(FIX_NAME)
SIM_BUILD := $(FIX_BUILD)
FIX_SRC := $(FIX_BUILD)/src/
FIX_TOP := $(FIX_BUILD)/trfe
FIX_STAMPS := $(FIX_BUILD)/stamps
FIX_PATCHES := $(if $(filter drop,$(REV)),eco/drop.patch) eco/bus_reset.patch \
  $(if $(filter drop,$(REV)),eco/bus_reset_drop.patch) \
  $(if $(filter 1,$(HOLD)),eco/hold.patch $(if $(filter drop,$(REV)),eco/hold_drop.patch))
# The released top's constraints describe its own APB side.
FIX_SDC := constraints/trfe_fix.func.sdc
else ifneq ($(FIX),)
$(error FIX is 1 or empty, not $(FIX))
else ifneq ($(HOLD),)
$(error HOLD=1 needs FIX=1)
endif

# A stage that fails leaves no output behind, so the next run redoes it.
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk
include tools/top.mk

.PHONY: all lane top early check ci ci-flow ci-small function function-trfe_lane function-trfe model model-test elaborate macro-bench reset-x clean FORCE
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane picture-lane equiv-lane check-lane early-lane
.PHONY: views-lane synth-top floorplan-top pdn-top scan-top place-top picture-top check-top early-top

all: lane top

# The drop's sources: a fresh copy of the base's, patched, with the paths
# in its design files and its bench's case folder pointing into the copy.
# Make reads the copy's design files, so it builds the copy before anything
# else.
ifeq ($(REV),drop)
ECO_SOURCES := $(shell find rtl tb model tests designs -type f ! -path '*/__pycache__/*')
# The recipe runs after FIX=1 has pointed SRC at release 1.2's copy, so it
# names the drop's copy by a variable of its own.
DROP_SRC := $(SRC)
$(SRC)sources.mk: eco/drop.patch $(ECO_SOURCES)
	rm -rf $(DROP_SRC)
	mkdir -p $(DROP_SRC)
	cp -r rtl tb model tests designs $(DROP_SRC)
	patch -p1 -s -d $(DROP_SRC) < eco/drop.patch
	sed -i 's#"\(rtl\|tb\|model\|tests\)/#"$(DROP_SRC)\1/#' $(DROP_SRC)designs/*.json
	sed -i 's#"tests/cases/"#"$(DROP_SRC)tests/cases/"#' $(DROP_SRC)tb/trfe_tb.sv
	grep -q '"$(DROP_SRC)tests/cases/"' $(DROP_SRC)tb/trfe_tb.sv
	echo "# sources of the final revision, patched from the base's" > $@
include $(SRC)sources.mk
endif

# Release 1.2's sources: the revision's patches and then release 1.2's on a
# fresh copy of the base's, made as the drop's are.
ifeq ($(FIX),1)
FIX_SOURCES := $(shell find rtl tb model tests designs -type f ! -path '*/__pycache__/*')
$(FIX_SRC)sources.mk: $(FIX_PATCHES) $(FIX_SOURCES)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb model tests designs $(FIX_SRC)
	for patch in $(FIX_PATCHES); do patch -p1 -s --fuzz=0 -d $(FIX_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\|model\|tests\)/#"$(FIX_SRC)\1/#' $(FIX_SRC)designs/*.json
	sed -i 's#"tests/cases/"#"$(FIX_SRC)tests/cases/"#' $(FIX_SRC)tb/trfe_tb.sv
	grep -q '"$(FIX_SRC)tests/cases/"' $(FIX_SRC)tb/trfe_tb.sv
	echo "# sources of $(if $(HOLD),the delay hold,release 1.2), patched from the base's" > $@
include $(FIX_SRC)sources.mk
endif

# RTL of a level, as its design file lists it, from the revision's sources
# or from those given
# $(call rtl_of,LEVEL[,SOURCES])
rtl_of = $(if $(wildcard $(or $(2),$(SRC))designs/$(1).json),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(or $(2),$(SRC))designs/$(1).json))

# An SDC or Tcl file with every file that it sources
sourced = $(shell sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' $(1))
with_sourced = $(1) $(foreach file,$(call sourced,$(1)),$(call with_sourced,$(file)))

# Content stamps
# Every stage depends on a stamp of its inputs instead of the inputs
# themselves. The stamp's own rule always runs, but rewrites the stamp only
# when an input's content or a setting has changed, so a new date alone
# (a fresh checkout, a touched file) redoes nothing.
# $(call stamp,SETTINGS), as the recipe of $(STAMPS)/NAME
stamp = @scripts/stamp.sh $@ '$(strip $(1))' $(filter-out FORCE,$^)

FORCE:

# The drop's floorplan and grid must equal the base's, fixed cells included.
# $(call compare_frozen,LEVEL,STAGE,SECTIONS)
FLOORPLAN_SECTIONS := die,rows,tracks,pins,blockages,fixed
GRID_SECTIONS := die,pins,fixed,supply
ifeq ($(REV),drop)
define compare_frozen
	python3 scripts/compare_floorplan.py --sections $(3) $(FROZEN)/$(1)/$(2).def $(BUILD)/$(1)/$(2).def \
	  > $(BUILD)/$(1)/reports/compare_$(2).log || { cat $(BUILD)/$(1)/reports/compare_$(2).log; exit 1; }
endef
endif

# Lane partition

LANE := $(BUILD)/trfe_lane
LANE_RTL := $(call rtl_of,trfe_lane)
LANE_SDC := constraints/trfe_lane.func.sdc
LANE_SETTINGS := flow/load.tcl flow/asap7.tcl flow/trfe_lane.tcl
LANE_LAYOUT := $(call with_sourced,$(LANE_SDC)) $(LANE_SETTINGS)

$(STAMPS)/trfe_lane.synth: $(LANE_RTL) $(call with_sourced,$(LANE_SDC)) tools/synth.tcl flow/asap7.tcl FORCE
	$(call stamp,$(SYNTH_VERSION) $(LANE_RTL))
$(LANE)/synth.v: $(STAMPS)/trfe_lane.synth
	$(call synthesize,trfe_lane,$(LANE),$(LANE_RTL),$(LANE_SDC),,,)

ifeq ($(REV),base)
$(STAMPS)/trfe_lane.floorplan: $(LANE)/synth.v flow/floorplan.tcl $(LANE_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/floorplan.odb $(LANE)/floorplan.def &: $(STAMPS)/trfe_lane.floorplan
	$(call layout,floorplan,trfe_lane,$(LANE_SDC),,)
else
$(STAMPS)/trfe_lane.floorplan: $(LANE)/synth.v flow/eco_floorplan.tcl $(FROZEN)/trfe_lane/floorplan.def \
  scripts/compare_floorplan.py $(LANE_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/floorplan.odb $(LANE)/floorplan.def &: export FROZEN_DEF := $(FROZEN)/trfe_lane/floorplan.def
$(LANE)/floorplan.odb $(LANE)/floorplan.def &: $(STAMPS)/trfe_lane.floorplan
	$(call layout,eco_floorplan,trfe_lane,$(LANE_SDC),,)
	$(call compare_frozen,trfe_lane,floorplan,$(FLOORPLAN_SECTIONS))
endif

$(STAMPS)/trfe_lane.pdn: $(LANE)/floorplan.odb flow/pdn.tcl $(LANE_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/pdn.odb $(LANE)/pdn.def &: $(STAMPS)/trfe_lane.pdn
	$(call layout,pdn,trfe_lane,$(LANE_SDC),,)
	$(call compare_frozen,trfe_lane,pdn,$(GRID_SECTIONS))

$(STAMPS)/trfe_lane.scan: $(LANE)/pdn.odb flow/scan.tcl $(LANE_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/scan.odb $(LANE)/scan.def &: $(STAMPS)/trfe_lane.scan
	$(call layout,scan,trfe_lane,$(LANE_SDC),,)

$(STAMPS)/trfe_lane.place: $(LANE)/scan.odb flow/place.tcl flow/stitch.tcl $(LANE_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(LANE)/place.odb $(LANE)/place.def &: $(STAMPS)/trfe_lane.place
	$(call layout,place,trfe_lane,$(LANE_SDC),,)

$(STAMPS)/trfe_lane.picture: $(LANE)/place.def flow/picture.tcl flow/asap7.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(LANE)/place.png: $(STAMPS)/trfe_lane.picture
	$(call picture,$(LANE)/place.def,$@,0.08,)

# Checks leave a mark when they pass; remove it to run one again.
$(STAMPS)/trfe_lane.equiv: $(LANE)/place.odb $(LANE_RTL) tools/reference.tcl tools/equiv_netlist.tcl \
  $(LANE_SETTINGS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION) $(LANE_RTL))
$(STAMPS)/trfe_lane.equiv.passed: $(STAMPS)/trfe_lane.equiv
	$(call prove,trfe_lane,$(LANE_RTL),place)
	touch $@

$(STAMPS)/trfe_lane.check: $(LANE)/floorplan.def $(LANE)/place.def scripts/check_floorplan.tcl \
  flow/asap7.tcl flow/trfe_lane.tcl signoff/trfe_lane.limits.toml FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(STAMPS)/trfe_lane.check.passed: $(STAMPS)/trfe_lane.check
	$(call check_floorplan,trfe_lane,)
	touch $@

synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
pdn-lane: $(LANE)/pdn.odb
scan-lane: $(LANE)/scan.odb
place-lane: $(LANE)/place.odb
picture-lane: $(LANE)/place.png
equiv-lane: $(STAMPS)/trfe_lane.equiv.passed
check-lane: $(STAMPS)/trfe_lane.check.passed
lane: place-lane picture-lane

# Lane clock tree, routing, GDS and routed views
include tools/route.mk

# Lane views
# Abstract and timing views of the placed lane, for the top. The slow
# session also writes the lane's power for the top's drop estimate.

VIEWS := $(BUILD)/trfe_lane_views
VIEW_INPUTS := $(LANE)/place.odb flow/views.tcl flow/asap7.tcl flow/trfe_lane.tcl $(call with_sourced,$(LANE_SDC))
LANE_LEF := $(VIEWS)/trfe_lane.lef
LANE_LIBS := $(VIEWS)/trfe_lane_SS.lib $(VIEWS)/trfe_lane_TT.lib $(VIEWS)/trfe_lane_FF.lib
LANE_POWER := $(VIEWS)/trfe_lane_power.txt

$(STAMPS)/trfe_lane_views.SS: $(VIEW_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION))
$(VIEWS)/trfe_lane_SS.lib $(LANE_LEF) $(LANE_POWER) &: $(STAMPS)/trfe_lane_views.SS
	$(call lane_views,SS,$(LANE)/place.odb,$(LANE_SDC),$(VIEWS),estimated)

$(STAMPS)/trfe_lane_views.TT: $(VIEW_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION))
$(VIEWS)/trfe_lane_TT.lib: $(STAMPS)/trfe_lane_views.TT
	$(call lane_views,TT,$(LANE)/place.odb,$(LANE_SDC),$(VIEWS),estimated)

$(STAMPS)/trfe_lane_views.FF: $(VIEW_INPUTS) FORCE
	$(call stamp,$(PNR_VERSION))
$(VIEWS)/trfe_lane_FF.lib: $(STAMPS)/trfe_lane_views.FF
	$(call lane_views,FF,$(LANE)/place.odb,$(LANE_SDC),$(VIEWS),estimated)

views-lane: $(LANE_LEF) $(LANE_LIBS) $(LANE_POWER)

# Top

TOP := $(BUILD)/trfe
TOP_SDC := constraints/trfe.func.sdc
TOP_SETTINGS := flow/load.tcl flow/asap7.tcl flow/trfe.tcl
TOP_LAYOUT := $(call with_sourced,$(TOP_SDC)) $(TOP_SETTINGS) $(VIEWS)/trfe_lane_SS.lib

# The top's RTL without the lane's inner modules; the lane's own file stays
# to declare the black box.
LANE_INNER := $(filter-out $(addprefix $(SRC)rtl/,trfe_pkg.sv clock_gate.sv trfe_lane.sv),$(LANE_RTL))
TOP_RTL := $(filter-out $(LANE_INNER),$(call rtl_of,trfe))

top_layout = $(call layout,$(1),trfe,$(TOP_SDC),$(VIEWS)/trfe_lane_SS.lib,$(LANE_LEF))

$(STAMPS)/trfe.synth: $(TOP_RTL) $(call with_sourced,$(TOP_SDC)) tools/synth_top.tcl flow/asap7.tcl \
  $(VIEWS)/trfe_lane_SS.lib $(LANE_LEF) FORCE
	$(call stamp,$(SYNTH_VERSION) $(TOP_RTL) $(TOP_AIM_DERATE))
$(TOP)/synth.v: $(STAMPS)/trfe.synth
	$(call synthesize_top,$(TOP),$(TOP_RTL),$(TOP_SDC),$(VIEWS)/trfe_lane_SS.lib,$(LANE_LEF),$(TOP_AIM_DERATE))

ifeq ($(REV),base)
$(STAMPS)/trfe.floorplan: $(TOP)/synth.v flow/top_floorplan.tcl flow/top_straps.tcl $(TOP_LAYOUT) $(LANE_LEF) FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(STAMPS)/trfe.floorplan
	$(call top_layout,top_floorplan)
else
$(STAMPS)/trfe.floorplan: $(TOP)/synth.v flow/eco_floorplan.tcl $(FROZEN)/trfe/floorplan.def \
  scripts/compare_floorplan.py $(TOP_LAYOUT) $(LANE_LEF) FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP)/floorplan.odb $(TOP)/floorplan.def &: export FROZEN_DEF := $(FROZEN)/trfe/floorplan.def
$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(STAMPS)/trfe.floorplan
	$(call top_layout,eco_floorplan)
	$(call compare_frozen,trfe,floorplan,$(FLOORPLAN_SECTIONS))
endif

$(STAMPS)/trfe.pdn: $(TOP)/floorplan.odb flow/top_pdn.tcl flow/top_straps.tcl $(TOP_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP)/pdn.odb $(TOP)/pdn.def &: $(STAMPS)/trfe.pdn
	$(call top_layout,top_pdn)
	$(call compare_frozen,trfe,pdn,$(GRID_SECTIONS))

$(STAMPS)/trfe.scan: $(TOP)/pdn.odb flow/scan.tcl $(TOP_LAYOUT) FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP)/scan.odb $(TOP)/scan.def &: $(STAMPS)/trfe.scan
	$(call top_layout,scan)

$(STAMPS)/trfe.place: $(TOP)/scan.odb flow/top_place.tcl flow/stitch.tcl $(TOP_LAYOUT) $(LANE_POWER) FORCE
	$(call stamp,$(PNR_VERSION))
$(TOP)/place.odb $(TOP)/place.def &: export LANE_POWER := $(LANE_POWER)
$(TOP)/place.odb $(TOP)/place.def &: $(STAMPS)/trfe.place
	$(call top_layout,top_place)

$(STAMPS)/trfe.picture: $(TOP)/place.def flow/picture.tcl flow/asap7.tcl $(LANE_LEF) FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(TOP)/place.png: $(STAMPS)/trfe.picture
	$(call picture,$(TOP)/place.def,$@,0.12,$(LANE_LEF))

$(STAMPS)/trfe.check: $(TOP)/floorplan.def $(TOP)/place.def $(LANE_LEF) scripts/check_floorplan.tcl \
  flow/asap7.tcl flow/trfe.tcl signoff/trfe.limits.toml FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(STAMPS)/trfe.check.passed: $(STAMPS)/trfe.check
	$(call check_floorplan,trfe,$(LANE_LEF))
	touch $@

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/place.odb
picture-top: $(TOP)/place.png
check-top: $(STAMPS)/trfe.check.passed
top: views-lane place-top picture-top

# Top clock tree, routing, GDS and sign-off run
include tools/top_route.mk

# Release 1.2's top
# The changed RTL is synthesized as the revision's top is, and the ECO
# stages in fix.mk build it into the revision's routed top.
ifeq ($(FIX),1)
FIX_LANE_INNER := $(filter-out $(addprefix $(FIX_SRC)rtl/,trfe_pkg.sv clock_gate.sv trfe_lane.sv),$(call rtl_of,trfe_lane,$(FIX_SRC)))
FIX_TOP_RTL := $(filter-out $(FIX_LANE_INNER),$(call rtl_of,trfe,$(FIX_SRC)))

$(FIX_STAMPS)/trfe.synth: $(FIX_TOP_RTL) $(call with_sourced,$(FIX_SDC)) tools/synth_top.tcl flow/asap7.tcl \
  $(VIEWS)/trfe_lane_SS.lib $(LANE_LEF) FORCE
	$(call stamp,$(SYNTH_VERSION) $(FIX_TOP_RTL) $(TOP_AIM_DERATE))
$(FIX_TOP)/synth.v: $(FIX_STAMPS)/trfe.synth
	$(call synthesize_top,$(FIX_TOP),$(FIX_TOP_RTL),$(FIX_SDC),$(VIEWS)/trfe_lane_SS.lib,$(LANE_LEF),$(TOP_AIM_DERATE))

.PHONY: fix-synth
fix-synth: $(FIX_TOP)/synth.v
include tools/fix.mk

# From here on the own checks, the hand-off and the pin comparison read
# release 1.2's top and sources; the revision's released top stays the ECO's
# start, and the lane stays the revision's own.
TOP := $(FIX_TOP)
TOP_SDC := $(FIX_SDC)
SRC := $(FIX_SRC)
FLAT := $(FIX_BUILD)/flat
TOP_SIGNOFF_RUN := $(BUILD)/signoff/trfe$(FIX_SUFFIX).full
HANDOFF := $(FIX_BUILD)/handoff
endif

# Scan shift through every chain of the routed netlists, flat timing across
# the levels and the targets that the sign-off command does not measure
include tools/scan.mk
include tools/flat.mk

# Early sign-off runs
# Constraints and taps of each level on its placed DEF. Each run empties
# its own folder, and a failed run fails make.
# $(call early,NAME,DEF,SETTINGS)
define early
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$(1)$(CONFIG_SUFFIX).toml -j $(THREADS) --early $(2) $(3) --out $(BUILD)/signoff/$(1).early \
	  2>&1 | tee $(BUILD)/signoff/$(1).early.log; test $${PIPESTATUS[0]} -eq 0
endef
SIGNOFF_VERSION = $(eval SIGNOFF_VERSION := $$(shell $(SIGNOFF) --version))$(SIGNOFF_VERSION)

$(STAMPS)/trfe_lane.early: $(LANE)/place.def signoff/trfe_lane$(CONFIG_SUFFIX).toml signoff/trfe_lane.limits.toml \
  $(SRC)designs/trfe_lane.json \
  $(call with_sourced,constraints/trfe_lane.func.sdc) $(call with_sourced,constraints/trfe_lane.shift.sdc) FORCE
	$(call stamp,$(SIGNOFF_VERSION))
$(STAMPS)/trfe_lane.early.passed: $(STAMPS)/trfe_lane.early
	$(call early,trfe_lane,$(LANE)/place.def)
	touch $@

$(STAMPS)/trfe.early: $(TOP)/place.def signoff/trfe$(CONFIG_SUFFIX).toml signoff/trfe.limits.toml $(SRC)designs/trfe.json \
  $(call with_sourced,constraints/trfe.func.sdc) $(call with_sourced,constraints/trfe.shift.sdc) \
  $(LANE_LEF) $(LANE_LIBS) FORCE
	$(call stamp,$(SIGNOFF_VERSION))
$(STAMPS)/trfe.early.passed: $(STAMPS)/trfe.early
	$(call early,trfe,$(TOP)/place.def,-D lane_views=$(VIEWS))
	touch $@

early-lane: $(STAMPS)/trfe_lane.early.passed
early-top: $(STAMPS)/trfe.early.passed
early: early-lane early-top
check: check-lane check-top

# Phase loop latency
# Shortest loop from every lane's phase input registers back to them, in
# register stages across both synthesized netlists, against the limit of
# 14 cycles in the specification.
.PHONY: loop-latency
loop-latency: $(TOP)/synth.v $(LANE)/synth.v
	mkdir -p $(TOP)/reports
	python3 scripts/loop_latency.py --top $(TOP)/synth.v --lane $(LANE)/synth.v --limit 14 \
	  2>&1 | tee $(TOP)/reports/loop_latency.log; test $${PIPESTATUS[0]} -eq 0

# Continuous integration
# From a clean build: the lane through placement, its equivalence with the
# RTL, both levels' floorplan checks and early runs, and the top through
# placement. Each step's time goes to build/ci_times.txt.
# $(call timed,STEP,TARGETS)
define timed
	@start=$$(date +%s); $(MAKE) --no-print-directory $(2) || exit 1; \
	  echo "ci: $(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci_times.txt
endef

ci-flow:
	@mkdir -p $(BUILD); echo "ci: start $$(date +%s)" > $(BUILD)/ci_times.txt
	$(call timed,lane,place-lane)
	$(call timed,equivalence,equiv-lane)
	$(call timed,lane check,check-lane)
	$(call timed,lane early,early-lane)
	$(call timed,lane views,views-lane)
	$(call timed,top,place-top)
	$(call timed,top check,check-top)
	$(call timed,top early,early-top)
	@start=$$(sed -n 's/^ci: start //p' $(BUILD)/ci_times.txt); \
	  echo "ci: total $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci_times.txt

# Function checks
# The sign-off command's lock, design, bench, coverage and mutant checks at
# each level, each run in its own folder. Coverage runs from the RTL freeze
# on. The lane is tested where it stands, by the top's bench.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_THREADS_trfe_lane ?= 3
FUNCTION_THREADS_trfe ?= 6
# Release 1.2 (FIX=1) changes the top alone, so its lane runs the revision's
# own configuration.
function_config = $(1)$(CONFIG_SUFFIX)$(if $(filter trfe,$(1)),$(FIX_SUFFIX))
function-trfe_lane function-trfe: function-%:
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$(call function_config,$*).toml -j $(FUNCTION_THREADS_$*) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/$(call function_config,$*).function \
	  2>&1 | tee $(BUILD)/signoff/$(call function_config,$*).function.log; test $${PIPESTATUS[0]} -eq 0
function: function-trfe_lane function-trfe

# Reference model
# The model's own tests, and the bench cases that it writes.
model-test:
	python3 $(SRC)model/test_model.py
model:
	python3 model/gen_cases.py

# The delay hold's long runs, 200,000 beats each, outside CI.
.PHONY: model-long
model-long:
	python3 $(SRC)model/test_model.py LongRuns

# RTL at the ends of the tap range
# The whole design elaborates at 8 and 14 equalizer taps.
elaborate:
	SOURCES=$(or $(SRC),.) scripts/elaborate_taps.sh $(if $(FIX),$(FIX_BUILD),$(BUILD))/elaborate 8 14

# Four-state reset
# After both resets, with adc_valid low through them, no control output of
# the block is unknown.
reset-x: ; $(call simulate,reset_x,reset_x_tb,$(call rtl_of,trfe) $(wildcard $(SRC)rtl/macro_models/*.v) $(SRC)tb/reset_x_tb.sv)

# Bus reset in a transfer's setup cycle
# The APB side alone, with a core model behind it. Where the raw presetn
# still steers the decision to take a transfer, the testbench splits that
# decision between the request flop and the request gate, as a metastable
# settle would, and fails on any access that the bus did not request.
.PHONY: apb-reset
apb-reset: ; $(call simulate,apb_reset,apb_reset_tb,$(addprefix $(SRC)rtl/,sync_bit.sv reset_sync.sv clock_gate.sv \
  macro_models/ICGx1_ASAP7_75t_R.v apb_if.sv) $(SRC)tb/apb_reset_tb.sv)

# Macro models
# The project's own SRAM models against their bench, in Verilator.
MACRO_BENCH := $(BUILD)/macro_bench
macro-bench:
	rm -rf $(MACRO_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module macro_model_tb --Mdir $(MACRO_BENCH) \
	  rtl/macro_models/fakeram_32x46.v rtl/macro_models/fakeregfile_32x46.v tb/macro_model_tb.sv \
	  > $(BUILD)/macro_bench.log 2>&1 || { tail -20 $(BUILD)/macro_bench.log; exit 1; }
	$(MACRO_BENCH)/Vmacro_model_tb | tee -a $(BUILD)/macro_bench.log | grep -E '^BENCH (PASS|FAIL)' | tail -1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(BUILD)/macro_bench.log; exit 1; }

# Hand-off views and pictures of both routed levels
include tools/handoff.mk

# Pin comparison
# Every pin of both levels in the base revision against the final one: the
# routed DEF and abstract LEF of each level, and the lanes' pins as the top
# sees them. Both revisions' hand-off must stand, and any difference fails.
.PHONY: pin-compare
pin-compare:
	mkdir -p build/$(if $(FIX),fix/)handoff
	python3 scripts/compare_pins.py build build/drop $(if $(FIX),--release fix) \
	  --table build/$(if $(FIX),fix/)handoff/pin_compare.rst

# Sign-off
# For the base and then the final revision: both levels from the RTL to GDS,
# the whole sign-off run of each, the project's own checks and the hand-off
# views; with both revisions, the pin comparison between them last. Every
# step runs even when one before it fails, and the failed steps are listed at
# the end. SIGNOFF_FLAGS=--record writes the whole runs' figures to
# runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars to each
# whole run; SIGNOFF_REVISIONS=base runs one revision.
SIGNOFF_REVISIONS ?= base drop
SIGNOFF_FIX ?= 1
ifeq ($(SIGNOFF_FIX),1)
SIGNOFF_STEPS := lane-layout signoff-lane top-layout scan-sim-lane targets-lane \
  FIX=1:fix-top FIX=1:fix-picture FIX=1:signoff-top FIX=1:scan-sim-top FIX=1:flat-timing FIX=1:targets-top \
  FIX=1:loop-latency FIX=1:reset-x FIX=1:apb-reset FIX=1:handoff
else
SIGNOFF_STEPS := lane-layout signoff-lane top-layout signoff-top scan-sim-lane scan-sim-top flat-timing \
  targets-lane targets-top loop-latency reset-x handoff
endif
.PHONY: signoff lane-layout top-layout
lane-layout: gds-lane routed-views-lane pictures-lane
top-layout: gds-top balance-top pictures-top
signoff:
	@failed=""; \
	for rev in $(SIGNOFF_REVISIONS); do \
	  for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$rev $$step"; \
	    case $$step in FIX=1:*) fix=FIX=1; target=$${step#FIX=1:} ;; *) fix=; target=$$step ;; esac; \
	    $(MAKE) --no-print-directory REV=$$rev $$fix $$target || failed="$$failed $$rev:$$step"; \
	  done; \
	done; \
	if [ -n "$(filter base,$(SIGNOFF_REVISIONS))" ] && [ -n "$(filter drop,$(SIGNOFF_REVISIONS))" ]; then \
	  echo "signoff: both pin-compare"; \
	  $(MAKE) --no-print-directory $(if $(filter 1,$(SIGNOFF_FIX)),FIX=1) pin-compare || failed="$$failed both:pin-compare"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The flow, both levels' function checks and the model's tests side by side
# from a clean build.
ci:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory REV=drop build/drop/src/sources.mk
	$(MAKE) --no-print-directory -j 7 ci-flow function-trfe_lane ci-fix ci-small ci-drop-lane ci-drop ci-hold

# Release 1.2's top: lock, design, bench, coverage and mutants, its model's
# tests and its own testbenches, on its patched copy of the base.
.PHONY: ci-fix ci-drop-lane ci-drop ci-hold
ci-fix:
	$(MAKE) --no-print-directory FIX=1 function-trfe model-test reset-x elaborate apb-reset

# The final revision's lane and its release 1.2 top: lock, design, bench,
# coverage and mutants, and the model's tests, on the patched copies, which
# ci makes before it starts them side by side; then the delay hold's model
# tests on the final revision.
ci-drop-lane:
	$(MAKE) --no-print-directory REV=drop function-trfe_lane
ci-drop:
	$(MAKE) --no-print-directory REV=drop FIX=1 function-trfe model-test apb-reset
	$(MAKE) --no-print-directory REV=drop FIX=1 HOLD=1 model-test

# The delay hold on the base: lock, design and bench of its top, and its
# model's tests.
ci-hold:
	$(MAKE) --no-print-directory FIX=1 HOLD=1 FUNCTION_CHECKS=lock,design,bench FUNCTION_THREADS_trfe=2 \
	  function-trfe model-test

ci-small: model-test elaborate macro-bench reset-x

clean:
	rm -rf $(LANE) $(VIEWS) $(TOP) $(STAMPS) $(BUILD)/signoff/trfe_lane.early* $(BUILD)/signoff/trfe.early*
