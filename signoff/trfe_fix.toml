# Top level, release 1.2 on the base: implementation settings. The
# specification's limits are included from the locked file.
include = "signoff/trfe.limits.toml"
name = "trfe-$rev"
design = "build/fix/src/designs/trfe.json"

[vars]
rev = "base-fix"
# The top's build folder; a trial layout is judged with -D top=FOLDER.
top = "build/fix/trfe"
# The lane's routed views; before the lane is routed, its placed ones with
# -D lane_views=build/trfe_lane_views.
lane_views = "build/trfe_lane/views"

[[mode]]
name = "func"
sdc = ["constraints/trfe_fix.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trfe.shift.sdc"]

# The routed database goes in as DEF, which every open tool reads. The
# synthesized netlist is that of the changed RTL.
[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# Release 1.2 is an ECO on release 1.1's routed top: ports, pins, outline
# and the place of every released cell stay, and only the cones of the
# changed registers are new. The cells of the old cones that the ECO swept
# are listed with the reason.
[frozen]
start = "build/trfe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_15101_", "_15112_", "_15113_", "_15115_", "_15116_", "_16405_",
  "_16406_", "_16407_", "_16412_", "_16413_", "_16414_", "_16415_", "_16416_",
  "_16417_", "_16418_", "_16427_", "_16428_", "_16429_", "_16430_", "_16431_",
  "_16433_", "_16434_", "_16464_", "_16465_", "_16466_", "_16467_", "_16468_",
  "_16469_", "_16470_", "_16471_", "_16472_", "_16473_", "_16474_", "_16475_",
  "_16476_", "_16478_", "_16479_", "_16480_", "_16483_", "_16484_", "_16485_",
  "_16486_", "_16489_", "_16490_", "_16491_", "_25297_", "_25298_", "_25299_",
  "_25300_", "_25301_", "_25302_", "_25554_", "rebuffer3803", "rebuffer3940",
  "rebuffer3942", "rebuffer3946", "rebuffer4130", "rebuffer4133",
  "rebuffer4207", "rebuffer6269", "rebuffer8025", "rebuffer8055",
  "rebuffer8093", "rebuffer9281"]
reason = "gates of the changed ends' old cones, left without loads and swept by the ECO"

# The top's own flops become scan flops after the floorplan and are
# stitched into chains 12 to 15 after global placement, so those scan ports
# only come alive in the layout. Chains 0 to 11 run through the lanes in the
# RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched on the placed database"

# Power from the bench's workload in the functional mode.
[power]
mode = "func"

# Crossings between the APB side and the core. The request and acknowledge
# levels each enter a two-register synchronizer, and the address, data and
# read data are held beside them until the far side has taken its level.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack", "u_regs.reject"]
reason = "handshake levels, each into a two-register synchronizer of the far clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write", "u_regs.rdata", "u_regs.error"]
reason = "held beside the handshake level, and taken only once its synchronized copy is high"

# Each reset pin enters a synchronizer of its own domain. presetn also
# masks pready and pslverr after their registers, so that no response
# reaches the bus while it is low; no register samples it there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset, which reaches only its synchronizer outside test mode"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "the bus reset, which reaches only its synchronizer outside test mode, and the masks of pready and pslverr on their way to the pins"

# The hardened lane: its abstract, one timing view a corner and its layout,
# all from its routed database. The top's tree is balanced against the
# insertion delay that these views give.
[[macro]]
name = "trfe_lane"
lef = "$lane_views/trfe_lane.lef"
gds = "build/trfe_lane/final.gds"
lib = { SS = "$lane_views/trfe_lane_SS.lib", TT = "$lane_views/trfe_lane_TT.lib", FF = "$lane_views/trfe_lane_FF.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["build/fix/src/rtl/macro_models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/fix/src/rtl/macro_models/fakeregfile_32x46.v"]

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

# APB inputs that carry nothing for this slave
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, a transfer is taken in its setup phase so the access phase's penable adds nothing, and no register field reaches above bit 25"

# Two branches that no input reaches, in logic that release 1.2 leaves as it
# was: the first instant of a beat lies below the beat's end, since tau
# stays below P and P below 22119, and the read-back slot counts 0 to 2.
[[coverage.exclude]]
module = "loop_nco"
text = ["if (!before_end[1])"]
reason = "tau + P stays below the beat's end (6 x 8192), because tau is below P and P at most 22118"

[[coverage.exclude]]
module = "lane_lms"
text = ["default: slot_data"]
reason = "the read-back slot counts 0, 1, 2 and returns to 0, so slot 3 never occurs"
