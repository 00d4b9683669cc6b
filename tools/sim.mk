# Simulator recipes

SIM := poppy
SIM_SEED ?= 1
SIM_THREADS := 2

# Four-state run of a testbench, which passes on exit 0 with BENCH PASS as
# its last verdict. The file list and log go to the testbench's own folder,
# under release 1.2's build folder with FIX=1, so that CI can run both.
SIM_BUILD ?= $(BUILD)
# $(call simulate,NAME,TOP,FILES)
define simulate
	mkdir -p $(SIM_BUILD)/$(1)
	printf '%s\n' $(3) > $(SIM_BUILD)/$(1)/files.f
	$(SIM) sim -f $(SIM_BUILD)/$(1)/files.f --top $(2) --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(SIM_BUILD)/$(1)/sim.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/$(1)/sim.log; exit 1; }
	grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/$(1)/sim.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(SIM_BUILD)/$(1)/sim.log; exit 1; }
	tail -3 $(SIM_BUILD)/$(1)/sim.log
endef
