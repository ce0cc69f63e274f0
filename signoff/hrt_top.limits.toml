kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk_core"
modes = ["all_on", "upper_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["all_on", "upper_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lkp_*"
modes = ["all_on", "upper_off"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "res_*"
modes = ["all_on", "upper_off"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "lrn_*"
modes = ["all_on", "upper_off"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "evt_*"
modes = ["all_on", "upper_off"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "reg_*"
modes = ["all_on", "upper_off"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_lookup_rate"
min = 1.0

[[goal]]
figure = "bench_learn_rate"
min = 0.5

# The half-table product (upper half off) learns at the same rate over its four
# banks.
[[goal]]
figure = "bench_learn_rate_upper_off"
min = 0.5

[[goal]]
figure = "bench_lookup_latency"
max = 12

# Outline at RTL freeze: the west block, eight bank outlines and seven channels
# set the strip's length (about 1,459 um), and a strip six times as long as tall,
# with 5% allowed on the height, bounds the die.
[[goal]]
figure = "die_area_um2"
max = 372000
