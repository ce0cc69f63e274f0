include = "signoff/hrt_top.limits.toml"
design = "designs/hrt_top.json"
patience = 3

[vars]
stage = "6_final"
bank_views = "build/hrt_bank/results/asap7/hrt_bank/base"

[files]
synth = "build/hrt_top/results/asap7/hrt_top/base/1_2_yosys.v"
odb = "build/hrt_top/results/asap7/hrt_top/base/$stage.odb"
gds = "build/hrt_top/results/asap7/hrt_top/base/6_final.gds"

# MODES
# One constraint file serves every mode and reads the mode's name from sign-off.
[[mode]]
name = "all_on"
sdc = ["constraints/hrt_top.sdc"]

[[mode]]
name = "upper_off"
sdc = ["constraints/hrt_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hrt_top.sdc"]

# STRUCTURE
# Bits 255 to 239 of a learn word are ignored (Interface, "Entry and learn word").
[[allow]]
what = "unread_input"
names = ["lrn_data[239]", "lrn_data[240]", "lrn_data[241]", "lrn_data[242]", "lrn_data[243]", "lrn_data[244]", "lrn_data[245]", "lrn_data[246]", "lrn_data[247]", "lrn_data[248]", "lrn_data[249]", "lrn_data[250]", "lrn_data[251]", "lrn_data[252]", "lrn_data[253]", "lrn_data[254]", "lrn_data[255]"]
reason = "bits 255 to 239 of a learn word are ignored by the specification"

# PORT ENVIRONMENT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The power controller takes pwr_drained within half a cycle.
[[timing.port]]
name = "pwr_drained"
modes = ["all_on", "upper_off"]
output_ns = [0.0, 0.455]

# Scan shift keeps the mission budgets, so the tightest of them bounds every port.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.360]

# MACROS
# The bank is hardened by its own flow and placed eight times.
[[macro]]
name = "hrt_bank"
lef = "$bank_views/hrt_bank.lef"
gds = "$bank_views/6_final.gds"
lib = { slow = "$bank_views/hrt_bank_slow.lib", typical = "$bank_views/hrt_bank_typical.lib", fast = "$bank_views/hrt_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "pwr_sw_rst_n"]
modes = ["all_on", "upper_off"]
reason = "outside pins, each synchronized by two flops into the domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n", "pwr_sw_rst_n"]
modes = ["scan_shift"]
reason = "in scan shift the tester drives the resets, which bypass their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_clamp"]
reason = "the power controller's clamp request, synchronized by two VDD flops beside the clamps"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_reg_side.request_q", "u_regs.u_core_side.ack_q", "u_regs.u_core_side.blocked_q"]
reason = "the register handshake's request, acknowledge and blocked levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_reg_side.request_write_q", "u_regs.u_reg_side.request_addr_q", "u_regs.u_reg_side.request_wdata_q"]
reason = "held by clk_reg while the request is high; the core side captures them once it sees the request"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the top's own chains by location"

# POWER
# Feed points on the M7 straps under each bump of the bump map, as
# bumps/make_bumps.tcl prints them. VDD_SW is fed only at its own bumps.
[power.sources]
# VDD: 43 bumps, 97 feed points
VDD = [
  ["M7", 36.224, 25.0], ["M7", 25.424, 25.0], ["M7", 14.624, 25.0], ["M7", 133.424, 25.0],
  ["M7", 122.624, 25.0], ["M7", 230.624, 25.0], ["M7", 219.824, 25.0], ["M7", 327.824, 25.0],
  ["M7", 317.024, 25.0], ["M7", 435.824, 25.0], ["M7", 425.024, 25.0], ["M7", 414.224, 25.0],
  ["M7", 533.024, 25.0], ["M7", 522.224, 25.0], ["M7", 630.224, 25.0], ["M7", 619.424, 25.0],
  ["M7", 727.424, 25.0], ["M7", 716.624, 25.0], ["M7", 835.424, 25.0], ["M7", 824.624, 25.0],
  ["M7", 813.824, 25.0], ["M7", 79.424, 75.0], ["M7", 68.624, 75.0], ["M7", 176.624, 75.0],
  ["M7", 165.824, 75.0], ["M7", 284.624, 75.0], ["M7", 273.824, 75.0], ["M7", 263.024, 75.0],
  ["M7", 381.824, 75.0], ["M7", 371.024, 75.0], ["M7", 479.024, 75.0], ["M7", 468.224, 75.0],
  ["M7", 576.224, 75.0], ["M7", 565.424, 75.0], ["M7", 684.224, 75.0], ["M7", 673.424, 75.0],
  ["M7", 781.424, 75.0], ["M7", 770.624, 75.0], ["M7", 36.224, 125.0], ["M7", 25.424, 125.0],
  ["M7", 14.624, 125.0], ["M7", 133.424, 125.0], ["M7", 122.624, 125.0], ["M7", 230.624, 125.0],
  ["M7", 219.824, 125.0], ["M7", 327.824, 125.0], ["M7", 317.024, 125.0], ["M7", 435.824, 125.0],
  ["M7", 425.024, 125.0], ["M7", 414.224, 125.0], ["M7", 533.024, 125.0], ["M7", 522.224, 125.0],
  ["M7", 630.224, 125.0], ["M7", 619.424, 125.0], ["M7", 727.424, 125.0], ["M7", 716.624, 125.0],
  ["M7", 835.424, 125.0], ["M7", 824.624, 125.0], ["M7", 813.824, 125.0], ["M7", 79.424, 175.0],
  ["M7", 68.624, 175.0], ["M7", 176.624, 175.0], ["M7", 165.824, 175.0], ["M7", 284.624, 175.0],
  ["M7", 273.824, 175.0], ["M7", 263.024, 175.0], ["M7", 381.824, 175.0], ["M7", 371.024, 175.0],
  ["M7", 479.024, 175.0], ["M7", 468.224, 175.0], ["M7", 576.224, 175.0], ["M7", 565.424, 175.0],
  ["M7", 684.224, 175.0], ["M7", 673.424, 175.0], ["M7", 781.424, 175.0], ["M7", 770.624, 175.0],
  ["M7", 36.224, 225.0], ["M7", 25.424, 225.0], ["M7", 14.624, 225.0], ["M7", 133.424, 225.0],
  ["M7", 122.624, 225.0], ["M7", 230.624, 225.0], ["M7", 219.824, 225.0], ["M7", 327.824, 225.0],
  ["M7", 317.024, 225.0], ["M7", 435.824, 225.0], ["M7", 425.024, 225.0], ["M7", 414.224, 225.0],
  ["M7", 533.024, 225.0], ["M7", 522.224, 225.0], ["M7", 630.224, 225.0], ["M7", 619.424, 225.0],
  ["M7", 727.424, 225.0], ["M7", 716.624, 225.0], ["M7", 835.424, 225.0], ["M7", 824.624, 225.0],
  ["M7", 813.824, 225.0],
]
# VDD_SW: 15 bumps, 30 feed points
VDD_SW = [
  ["M7", 928.034, 25.0], ["M7", 917.234, 25.0], ["M7", 1133.234, 25.0], ["M7", 1122.434, 25.0],
  ["M7", 1327.634, 25.0], ["M7", 1316.834, 25.0], ["M7", 982.034, 75.0], ["M7", 971.234, 75.0],
  ["M7", 1176.434, 75.0], ["M7", 1165.634, 75.0], ["M7", 1381.634, 75.0], ["M7", 1370.834, 75.0],
  ["M7", 928.034, 125.0], ["M7", 917.234, 125.0], ["M7", 1133.234, 125.0], ["M7", 1122.434, 125.0],
  ["M7", 1327.634, 125.0], ["M7", 1316.834, 125.0], ["M7", 982.034, 175.0], ["M7", 971.234, 175.0],
  ["M7", 1176.434, 175.0], ["M7", 1165.634, 175.0], ["M7", 1381.634, 175.0], ["M7", 1370.834, 175.0],
  ["M7", 928.034, 225.0], ["M7", 917.234, 225.0], ["M7", 1133.234, 225.0], ["M7", 1122.434, 225.0],
  ["M7", 1327.634, 225.0], ["M7", 1316.834, 225.0],
]
# VSS: 72 bumps, 163 feed points
VSS = [
  ["M7", 78.680, 25.0], ["M7", 67.880, 25.0], ["M7", 186.680, 25.0], ["M7", 175.880, 25.0],
  ["M7", 165.080, 25.0], ["M7", 283.880, 25.0], ["M7", 273.080, 25.0], ["M7", 381.080, 25.0],
  ["M7", 370.280, 25.0], ["M7", 478.280, 25.0], ["M7", 467.480, 25.0], ["M7", 586.280, 25.0],
  ["M7", 575.480, 25.0], ["M7", 564.680, 25.0], ["M7", 683.480, 25.0], ["M7", 672.680, 25.0],
  ["M7", 780.680, 25.0], ["M7", 769.880, 25.0], ["M7", 884.090, 25.0], ["M7", 873.290, 25.0],
  ["M7", 981.290, 25.0], ["M7", 970.490, 25.0], ["M7", 1078.490, 25.0], ["M7", 1067.690, 25.0],
  ["M7", 1186.490, 25.0], ["M7", 1175.690, 25.0], ["M7", 1164.890, 25.0], ["M7", 1283.690, 25.0],
  ["M7", 1272.890, 25.0], ["M7", 1380.890, 25.0], ["M7", 1370.090, 25.0], ["M7", 35.480, 75.0],
  ["M7", 24.680, 75.0], ["M7", 13.880, 75.0], ["M7", 132.680, 75.0], ["M7", 121.880, 75.0],
  ["M7", 229.880, 75.0], ["M7", 219.080, 75.0], ["M7", 327.080, 75.0], ["M7", 316.280, 75.0],
  ["M7", 435.080, 75.0], ["M7", 424.280, 75.0], ["M7", 413.480, 75.0], ["M7", 532.280, 75.0],
  ["M7", 521.480, 75.0], ["M7", 629.480, 75.0], ["M7", 618.680, 75.0], ["M7", 726.680, 75.0],
  ["M7", 715.880, 75.0], ["M7", 834.680, 75.0], ["M7", 823.880, 75.0], ["M7", 813.080, 75.0],
  ["M7", 927.290, 75.0], ["M7", 916.490, 75.0], ["M7", 1035.290, 75.0], ["M7", 1024.490, 75.0],
  ["M7", 1013.690, 75.0], ["M7", 1132.490, 75.0], ["M7", 1121.690, 75.0], ["M7", 1229.690, 75.0],
  ["M7", 1218.890, 75.0], ["M7", 1326.890, 75.0], ["M7", 1316.090, 75.0], ["M7", 1434.890, 75.0],
  ["M7", 1424.090, 75.0], ["M7", 1413.290, 75.0], ["M7", 78.680, 125.0], ["M7", 67.880, 125.0],
  ["M7", 186.680, 125.0], ["M7", 175.880, 125.0], ["M7", 165.080, 125.0], ["M7", 283.880, 125.0],
  ["M7", 273.080, 125.0], ["M7", 381.080, 125.0], ["M7", 370.280, 125.0], ["M7", 478.280, 125.0],
  ["M7", 467.480, 125.0], ["M7", 586.280, 125.0], ["M7", 575.480, 125.0], ["M7", 564.680, 125.0],
  ["M7", 683.480, 125.0], ["M7", 672.680, 125.0], ["M7", 780.680, 125.0], ["M7", 769.880, 125.0],
  ["M7", 884.090, 125.0], ["M7", 873.290, 125.0], ["M7", 981.290, 125.0], ["M7", 970.490, 125.0],
  ["M7", 1078.490, 125.0], ["M7", 1067.690, 125.0], ["M7", 1186.490, 125.0], ["M7", 1175.690, 125.0],
  ["M7", 1164.890, 125.0], ["M7", 1283.690, 125.0], ["M7", 1272.890, 125.0], ["M7", 1380.890, 125.0],
  ["M7", 1370.090, 125.0], ["M7", 35.480, 175.0], ["M7", 24.680, 175.0], ["M7", 13.880, 175.0],
  ["M7", 132.680, 175.0], ["M7", 121.880, 175.0], ["M7", 229.880, 175.0], ["M7", 219.080, 175.0],
  ["M7", 327.080, 175.0], ["M7", 316.280, 175.0], ["M7", 435.080, 175.0], ["M7", 424.280, 175.0],
  ["M7", 413.480, 175.0], ["M7", 532.280, 175.0], ["M7", 521.480, 175.0], ["M7", 629.480, 175.0],
  ["M7", 618.680, 175.0], ["M7", 726.680, 175.0], ["M7", 715.880, 175.0], ["M7", 834.680, 175.0],
  ["M7", 823.880, 175.0], ["M7", 813.080, 175.0], ["M7", 927.290, 175.0], ["M7", 916.490, 175.0],
  ["M7", 1035.290, 175.0], ["M7", 1024.490, 175.0], ["M7", 1013.690, 175.0], ["M7", 1132.490, 175.0],
  ["M7", 1121.690, 175.0], ["M7", 1229.690, 175.0], ["M7", 1218.890, 175.0], ["M7", 1326.890, 175.0],
  ["M7", 1316.090, 175.0], ["M7", 1434.890, 175.0], ["M7", 1424.090, 175.0], ["M7", 1413.290, 175.0],
  ["M7", 78.680, 225.0], ["M7", 67.880, 225.0], ["M7", 186.680, 225.0], ["M7", 175.880, 225.0],
  ["M7", 165.080, 225.0], ["M7", 283.880, 225.0], ["M7", 273.080, 225.0], ["M7", 381.080, 225.0],
  ["M7", 370.280, 225.0], ["M7", 478.280, 225.0], ["M7", 467.480, 225.0], ["M7", 586.280, 225.0],
  ["M7", 575.480, 225.0], ["M7", 564.680, 225.0], ["M7", 683.480, 225.0], ["M7", 672.680, 225.0],
  ["M7", 780.680, 225.0], ["M7", 769.880, 225.0], ["M7", 884.090, 225.0], ["M7", 873.290, 225.0],
  ["M7", 981.290, 225.0], ["M7", 970.490, 225.0], ["M7", 1078.490, 225.0], ["M7", 1067.690, 225.0],
  ["M7", 1186.490, 225.0], ["M7", 1175.690, 225.0], ["M7", 1164.890, 225.0], ["M7", 1283.690, 225.0],
  ["M7", 1272.890, 225.0], ["M7", 1380.890, 225.0], ["M7", 1370.090, 225.0],
]
