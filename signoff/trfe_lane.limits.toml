# Lane partition: the specification's limits. Port budgets of the
# partition follow the top's budget split and live in the project's own
# configuration.
kind = "block"
kit = "asap7"
cells = 36000                     # twice the corrected 18,000 per lane (16,200 at
                                  # 14 taps, and about 8% more for the final drop)

[limits]
ir_drop_pct = 1.0                 # the lane's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_32x46 = 1.5, fakeregfile_32x46 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# frozen lane outline, 64.476 x 79.920 um from 50% utilization at base freeze
[[goal]]
figure = "die_area_um2"
max = 5152.93
