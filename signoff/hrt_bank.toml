include = "signoff/hrt_bank.limits.toml"
design = "designs/hrt_bank.json"

[files]
synth = "build/hrt_bank/results/asap7/hrt_bank/base/1_2_yosys.v"
odb = "build/hrt_bank/results/asap7/hrt_bank/base/6_final.odb"
gds = "build/hrt_bank/results/asap7/hrt_bank/base/6_final.gds"

# MODES
# The bank's constraints do not depend on the chip mode, so upper_off reads the
# same clocks and budgets as all_on.
[[mode]]
name = "all_on"
sdc = ["constraints/hrt_bank.sdc"]

[[mode]]
name = "upper_off"
sdc = ["constraints/hrt_bank.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hrt_bank.sdc"]

# PORT BUDGETS
# The spine between the top's registers and the bank's south edge takes 600 ps
# of each cycle, in every mode. An input changes no earlier than the fastest
# spine register's clock-to-output at FF, 22.3 ps for SLVT DFFHQNx1, 21.2 ps
# after the 5% early derate, taken as 20 ps (the specification's spine budget).
[[timing.port]]
name = "*"
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# A bank's scan_out feeds its neighbour's scan_in directly, so its least output
# delay must cover that input's 20 ps.
[[timing.port]]
name = "scan_out*"
output_ns = [-0.020, 0.600]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches four chains by location"
