# Flat timing across the levels, and the targets that the sign-off command
# does not measure. The Makefile includes this file after its lane and top
# sections, whose variables (BUILD, LANE, TOP, SIGNOFF) the rules below
# expand when they are read.

.PHONY: flat-timing targets-lane targets-top flat-parasitics-lane flat-parasitics-top

FLAT ?= $(BUILD)/flat
FLAT_THREADS ?= 4

# The whole sign-off run of each level, whose netlist (layout/final.v) and
# parasitics (parasitics/CORNER.spef) are timed flat, and whose report
# gives the static IR drop. The routed layout of each level.
LANE_SIGNOFF_RUN ?= $(BUILD)/signoff/trfe_lane.full
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/trfe.full
FLAT_LANE ?= $(LANE)
FLAT_TOP ?= $(TOP)
FLAT_LANE_VIEWS ?= $(LANE)/views

# Flat timing, one session for each corner and mode, so that no corner's
# clock latencies leak into another's. Every run goes ahead when one fails.
FLAT_RUNS ?= SS-func SS-shift FF-func FF-shift

flat-timing:
	mkdir -p $(FLAT)/reports
	failed=0; \
	for run in $(FLAT_RUNS); do \
	  corner=$${run%-*}; mode=$${run#*-}; log=$(FLAT)/reports/flat_$${mode}_$$corner.log; \
	  env CORNER=$$corner MODE=$$mode REPORTS=$(FLAT)/reports THREADS=$(FLAT_THREADS) \
	    TOP_NETLIST=$(TOP_SIGNOFF_RUN)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF_RUN)/parasitics/$$corner.spef \
	    LANE_NETLIST=$(LANE_SIGNOFF_RUN)/layout/final.v LANE_SPEF=$(LANE_SIGNOFF_RUN)/parasitics/$$corner.spef \
	    $(PNR) -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^flat:|^Error' $$log; \
	done; \
	exit $$failed

# Targets of each routed level
# $(call check_targets,LEVEL,LAYOUT_FOLDER,REPORT,SETTINGS)
define check_targets
	mkdir -p $(FLAT)/reports
	env LEVEL=$(1) REV=$(REV) LAYOUT=$(2)/final.odb SYNTH=$(2)/synth.v REPORT=$(3)/report.json THREADS=$(FLAT_THREADS) $(4) \
	  $(PNR) -no_init -exit scripts/check_targets.tcl 2>&1 | tee $(FLAT)/reports/targets_$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

targets-lane:
	$(call check_targets,trfe_lane,$(FLAT_LANE),$(LANE_SIGNOFF_RUN),)

targets-top:
	$(call check_targets,trfe,$(FLAT_TOP),$(TOP_SIGNOFF_RUN),LANE_VIEWS=$(FLAT_LANE_VIEWS) LANE_REPORT=$(LANE_SIGNOFF_RUN)/report.json)

# Netlists and parasitics alone, for a flat run between whole sign-off runs:
# make flat-parasitics-lane flat-parasitics-top, then make flat-timing with
# LANE_SIGNOFF_RUN=$(FLAT)/lane TOP_SIGNOFF_RUN=$(FLAT)/top.
flat-parasitics-lane:
	mkdir -p $(FLAT)
	$(SIGNOFF) run signoff/trfe_lane$(CONFIG_SUFFIX).toml -j $(FLAT_THREADS) --only parasitics --out $(FLAT)/lane

flat-parasitics-top:
	mkdir -p $(FLAT)
	$(SIGNOFF) run signoff/trfe$(CONFIG_SUFFIX).toml -j $(FLAT_THREADS) -D top=$(FLAT_TOP) --only parasitics --out $(FLAT)/top
