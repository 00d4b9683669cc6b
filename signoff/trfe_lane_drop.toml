# Lane partition, final revision: implementation settings. The
# specification's limits are included from the locked file, as for the base.
include = "signoff/trfe_lane.limits.toml"
name = "trfe_lane-$rev"
design = "build/drop/src/designs/trfe_lane.json"

[vars]
rev = "drop"

[[mode]]
name = "func"
sdc = ["constraints/trfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trfe_lane.shift.sdc"]

# The routed database goes in as DEF, which every open tool reads.
[files]
synth = "build/drop/trfe_lane/synth.v"
def = "build/drop/trfe_lane/final.def"
gds = "build/drop/trfe_lane/final.gds"

# The drop is laid out from the base's frozen floorplan: its ports, pins and
# outline must stay exactly as the base routed them.
[frozen]
start = "build/trfe_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Flops become scan flops after the floorplan and are stitched after global
# placement, so the scan ports only come alive in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# The top holds the asymmetry gain within -64 to 63, so the top bit of each
# gain pin only repeats its sign and the lane reads bits 6:0.
[[allow]]
what = "unread_input"
names = ["asym_a_gain[7]", "asym_b_gain[7]"]
reason = "the top drives the gain a within -64 to 63, so bit 7 equals bit 6 and the lane reads bits 6:0"

# Power from the bench's workload in the functional mode.
[power]
mode = "func"

[[macro]]
name = "fakeram_32x46"
model = ["build/drop/src/rtl/macro_models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/drop/src/rtl/macro_models/fakeregfile_32x46.v"]

# Lane port budgets: every transfer across the lane edge is flop to flop in
# one core cycle, and 700 ps of it belongs to the register and wire outside
# (constraints/README.rst).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

# Utilization of the routed lane on the frozen outline, cells and macros,
# recorded with each run. The specification's "about 54%" counts the
# synthesized cells, and make targets-lane holds the drop to it.
[[goal]]
figure = "utilisation_pct"
