# Commands and options of the tools; the Makefile and the flow name none of them

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
OPENROAD := openroad

# Versions go into the stamps, so that a new tool redoes its stages. Each is
# asked once a run, and only when a stamp needs it.
SYNTH_VERSION = $(eval SYNTH_VERSION := $$(shell $(SYNTH) --version))$(SYNTH_VERSION)
PNR_VERSION = $(eval PNR_VERSION := $$(shell $(PNR) -version))$(PNR_VERSION)
EQUIV_VERSION = $(eval EQUIV_VERSION := $$(shell $(EQUIV) --version))$(EQUIV_VERSION)
OPENROAD_VERSION = $(eval OPENROAD_VERSION := $$(shell $(OPENROAD) -version))$(OPENROAD_VERSION)

# Synthesis of one level.
# $(call synthesize,TOP,OUT,RTL,SDC,BLACKBOXES,EXTRA_LIBS,EXTRA_LEFS)
define synthesize
	rm -rf $(2)/synth_stages
	mkdir -p $(2)/reports
	env TOP=$(1) OUT=$(2) RTL_FILES="$(3)" SDC=$(4) BLACKBOXES="$(5)" EXTRA_LIBS="$(6)" EXTRA_LEFS="$(7)" \
	  THREADS=$(THREADS) $(SYNTH) --run-record $(2)/reports/synth.run.json tools/synth.tcl \
	  > $(2)/reports/synth.log 2>&1 || { tail -20 $(2)/reports/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(2)/reports/synth.log
endef

# One stage of the layout, which stops on a constraint that matches nothing.
# $(call layout,STAGE,LEVEL,SDC,EXTRA_LIBS,EXTRA_LEFS)
UNMATCHED := \[WARNING STA-[0-9]+\] .* not found\.|\[WARNING STA-[0-9]+\] .* does nothing
define layout
	mkdir -p $(BUILD)/$(2)/reports
	env LEVEL=$(2) BUILD=$(BUILD)/$(2) SDC=$(3) EXTRA_LIBS="$(4)" EXTRA_LEFS="$(5)" THREADS=$(THREADS) \
	  $(PNR) -exit flow/$(1).tcl > $(BUILD)/$(2)/reports/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)/reports/$(1).log; exit 1; }
	! grep -E '$(UNMATCHED)' $(BUILD)/$(2)/reports/$(1).log
endef

# Layout picture of a DEF.
# $(call picture,DEF,PNG,RESOLUTION,EXTRA_LEFS)
define picture
	env DEF=$(1) IMAGE=$(2) RESOLUTION=$(3) EXTRA_LEFS="$(4)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $(dir $(2))reports/picture.log 2>&1 \
	  || { tail -20 $(dir $(2))reports/picture.log; exit 1; }
endef

# Floorplan and scan check of a placed level.
# $(call check_floorplan,LEVEL,EXTRA_LEFS)
define check_floorplan
	mkdir -p $(BUILD)/$(1)/reports
	env LEVEL=$(1) BUILD=$(BUILD)/$(1) EXTRA_LEFS="$(2)" $(OPENROAD) -no_init -threads $(THREADS) \
	  -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/reports/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Equivalence of a placed netlist with the RTL. The reference loses the scan
# outputs, the netlist its scan outputs and taps, and scan_en is held at 0.
# The checker takes no path through a link and no input in its own folder.
# $(call prove,LEVEL,RTL,STAGE)
define prove
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	env TOP=$(1) OUT=$(BUILD)/$(1)/equiv/in RTL_FILES="$(2)" EXTRA_LIBS= BLACKBOXES= THREADS=$(THREADS) \
	  $(SYNTH) tools/reference.tcl > $(BUILD)/$(1)/reports/equiv_reference.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/reports/equiv_reference.log; exit 1; }
	env LEVEL=$(1) BUILD=$(BUILD)/$(1) STAGE=$(3) SDC= EXTRA_LIBS= THREADS=$(THREADS) \
	  $(PNR) -exit tools/equiv_netlist.tcl > $(BUILD)/$(1)/reports/equiv_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/reports/equiv_netlist.log; exit 1; }
	cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/equiv/in/stages
	cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) --config job.yaml > ../reports/equiv.log 2>&1; \
	  status=$$?; tail -5 ../reports/equiv.log; exit $$status
endef
