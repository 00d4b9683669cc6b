# Lane partition: implementation settings. The specification's limits are
# included from the locked file.
include = "signoff/trfe_lane.limits.toml"
name = "trfe_lane-$rev"
design = "designs/trfe_lane.json"

[vars]
rev = "base"

[[mode]]
name = "func"
sdc = ["constraints/trfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trfe_lane.shift.sdc"]

[files]
synth = "build/trfe_lane/synth.v"
def = "build/trfe_lane/place.def"

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macro_models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.v"]

# Lane port budgets: every transfer across the lane edge is flop to flop in
# one core cycle, and 700 ps of it belongs to the register and wire outside
# (constraints/README.rst).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
