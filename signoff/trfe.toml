# Top level: implementation settings. The specification's limits are included
# from the locked file.
include = "signoff/trfe.limits.toml"
name = "trfe-$rev"
design = "designs/trfe.json"

[vars]
rev = "base"

[[mode]]
name = "func"
sdc = ["constraints/trfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trfe.shift.sdc"]

[files]
synth = "build/trfe/synth.v"

# The hardened lane: its abstract and one timing view a corner, written from
# its placed database, so that the top judges the lane pins' arcs.
[[macro]]
name = "trfe_lane"
lef = "build/trfe_lane_views/trfe_lane.lef"
lib = { SS = "build/trfe_lane_views/trfe_lane_SS.lib", TT = "build/trfe_lane_views/trfe_lane_TT.lib", FF = "build/trfe_lane_views/trfe_lane_FF.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macro_models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.v"]

# Test ports are driven by the tester on the core clock in shift mode.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.3]

# The functional budgets also hold in shift mode, where both clocks run at
# 10 ns.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "det_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.0]
