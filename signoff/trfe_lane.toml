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

# The routed database goes in as DEF, which every open tool reads.
[files]
synth = "build/trfe_lane/synth.v"
def = "build/trfe_lane/final.def"
gds = "build/trfe_lane/final.gds"

# Flops become scan flops after the floorplan and are stitched after global
# placement, so the scan ports only come alive in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# Power from the bench's workload in the functional mode.
[power]
mode = "func"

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

# The asymmetry correction of the final drop has its pins in the base
# revision, tied off, so that both revisions share one pin list.
[[allow]]
what = "constant_output"
names = ["asym_a_term", "asym_b_term"]
reason = "outputs of the final drop's asymmetry correction, tied low in the base revision"

[[allow]]
what = "unread_input"
names = ["asym_a_gain", "asym_b_gain", "asym_a_dc", "asym_b_dc"]
reason = "inputs of the final drop's asymmetry correction, unused in the base revision"
