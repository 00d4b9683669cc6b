# Timing front end, top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 28000                     # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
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
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 6.0

# frozen outline, 257.580 x 171.720 um (3:2) from the lanes at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 44231.7
