# Scan shift simulation of the routed netlists
# The chains are traced from each netlist, which must hold every flop of its
# synthesized netlist on exactly one chain, and the testbench then shifts
# through all of them at once. The top runs with the lane's own routed
# netlist in all six lanes.

.PHONY: scan-sim-lane scan-sim-top

SCAN_SIM := poppy
SCAN_SIM_THREADS := 4
SCAN_MODELS := $(addprefix $(SRC)rtl/macro_models/,ICGx1_ASAP7_75t_R.v fakeram_32x46.v fakeregfile_32x46.v)

# Passes on exit 0 with BENCH PASS as the last verdict. The chain report,
# cell models, file list and log go to OUT, which is emptied first.
# $(call scan_sim,OUT,NETLISTS,TRACE_OPTIONS)
define scan_sim
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/scan_chains.py --out $(1) $(3)
	printf '%s\n' +incdir+$(1) $(SCAN_MODELS) $(1)/cells.v $(2) $(SRC)tb/scan_shift_tb.sv > $(1)/files.f
	$(SCAN_SIM) sim -f $(1)/files.f --top scan_shift_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) > $(1)/sim.log 2>&1 \
	  || { tail -30 $(1)/sim.log; exit 1; }
	grep -E '^BENCH (PASS|FAIL)$$' $(1)/sim.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { tail -30 $(1)/sim.log; exit 1; }
	grep -E '^scan: [0-9]+ chains' $(1)/sim.log
endef

scan-sim-lane: $(LANE)/final.v $(LANE)/synth.v
	$(call scan_sim,$(LANE)/scan_sim,$(LANE)/final.v,--netlist $(LANE)/final.v --reference $(LANE)/synth.v)

scan-sim-top: $(TOP)/final.v $(TOP)/synth.v $(LANE)/final.v $(LANE)/synth.v
	$(call scan_sim,$(TOP)/scan_sim,$(LANE)/final.v $(TOP)/final.v,--netlist $(TOP)/final.v \
	  --reference $(TOP)/synth.v --macro $(LANE)/final.v --macro-reference $(LANE)/synth.v)
