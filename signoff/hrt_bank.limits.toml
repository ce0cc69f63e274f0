kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk_core"
modes = ["all_on", "upper_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: eight SRAMs (11,236 um2) and about 4,620 um2 of
# placed cells at 54% utilization give a core of about 29,360 um2, and the die
# ring adds about 380 um2.
[[goal]]
figure = "die_area_um2"
max = 29800
