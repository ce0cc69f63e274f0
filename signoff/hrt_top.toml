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

# The scan outputs carry nothing outside scan shift. The layout ANDs them with
# scan_mode, held low, so no path reaches them there; the synthesized netlist,
# which the early run reads, has no such gate yet, and takes the SDC's shift budget.
[[timing.port]]
name = "scan_out*"
modes = ["all_on", "upper_off"]
output_ns = [0.0, 2.0]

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

# Register handshake. A register goes by its output net, which the netlist names
# after the port that it drives, in the synthesized and the routed netlist alike.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_reg_side.request", "u_regs.u_core_side.core_ack", "u_regs.u_core_side.core_busy", "u_regs.u_core_side.core_blocked"]
reason = "the handshake's request and acknowledge levels, each through two flops (Specification, section Register handshake), and the core side's busy and recovery levels, which the clk_reg side synchronizes the same way (Specification, section Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_reg_side.request_write", "u_regs.u_reg_side.request_addr", "u_regs.u_reg_side.request_wdata"]
reason = "held by clk_reg while the request level is high, and captured by the core side only once its synchronizer has seen that level (Specification, section Register handshake)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.read_data"]
reason = "held by clk_core from the access until the next one, and taken by the clk_reg side only once its synchronizer has seen the acknowledge (Specification, section Register handshake)"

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
# VDD: 43 bumps, 574 feed points
VDD = [
  ["M7", 36.224, 25.0], ["M7", 34.424, 25.0], ["M7", 32.624, 25.0], ["M7", 30.824, 25.0],
  ["M7", 29.024, 25.0], ["M7", 27.224, 25.0], ["M7", 25.424, 25.0], ["M7", 23.624, 25.0],
  ["M7", 21.824, 25.0], ["M7", 20.024, 25.0], ["M7", 18.224, 25.0], ["M7", 16.424, 25.0],
  ["M7", 14.624, 25.0], ["M7", 135.224, 25.0], ["M7", 133.424, 25.0], ["M7", 131.624, 25.0],
  ["M7", 129.824, 25.0], ["M7", 128.024, 25.0], ["M7", 126.224, 25.0], ["M7", 124.424, 25.0],
  ["M7", 122.624, 25.0], ["M7", 120.824, 25.0], ["M7", 119.024, 25.0], ["M7", 117.224, 25.0],
  ["M7", 115.424, 25.0], ["M7", 113.624, 25.0], ["M7", 236.024, 25.0], ["M7", 234.224, 25.0],
  ["M7", 232.424, 25.0], ["M7", 230.624, 25.0], ["M7", 228.824, 25.0], ["M7", 227.024, 25.0],
  ["M7", 225.224, 25.0], ["M7", 223.424, 25.0], ["M7", 221.624, 25.0], ["M7", 219.824, 25.0],
  ["M7", 218.024, 25.0], ["M7", 216.224, 25.0], ["M7", 214.424, 25.0], ["M7", 336.824, 25.0],
  ["M7", 335.024, 25.0], ["M7", 333.224, 25.0], ["M7", 331.424, 25.0], ["M7", 329.624, 25.0],
  ["M7", 327.824, 25.0], ["M7", 326.024, 25.0], ["M7", 324.224, 25.0], ["M7", 322.424, 25.0],
  ["M7", 320.624, 25.0], ["M7", 318.824, 25.0], ["M7", 317.024, 25.0], ["M7", 315.224, 25.0],
  ["M7", 313.424, 25.0], ["M7", 435.824, 25.0], ["M7", 434.024, 25.0], ["M7", 432.224, 25.0],
  ["M7", 430.424, 25.0], ["M7", 428.624, 25.0], ["M7", 426.824, 25.0], ["M7", 425.024, 25.0],
  ["M7", 423.224, 25.0], ["M7", 421.424, 25.0], ["M7", 419.624, 25.0], ["M7", 417.824, 25.0],
  ["M7", 416.024, 25.0], ["M7", 414.224, 25.0], ["M7", 536.624, 25.0], ["M7", 534.824, 25.0],
  ["M7", 533.024, 25.0], ["M7", 531.224, 25.0], ["M7", 529.424, 25.0], ["M7", 527.624, 25.0],
  ["M7", 525.824, 25.0], ["M7", 524.024, 25.0], ["M7", 522.224, 25.0], ["M7", 520.424, 25.0],
  ["M7", 518.624, 25.0], ["M7", 516.824, 25.0], ["M7", 515.024, 25.0], ["M7", 513.224, 25.0],
  ["M7", 635.624, 25.0], ["M7", 633.824, 25.0], ["M7", 632.024, 25.0], ["M7", 630.224, 25.0],
  ["M7", 628.424, 25.0], ["M7", 626.624, 25.0], ["M7", 624.824, 25.0], ["M7", 623.024, 25.0],
  ["M7", 621.224, 25.0], ["M7", 619.424, 25.0], ["M7", 617.624, 25.0], ["M7", 615.824, 25.0],
  ["M7", 614.024, 25.0], ["M7", 736.424, 25.0], ["M7", 734.624, 25.0], ["M7", 732.824, 25.0],
  ["M7", 731.024, 25.0], ["M7", 729.224, 25.0], ["M7", 727.424, 25.0], ["M7", 725.624, 25.0],
  ["M7", 723.824, 25.0], ["M7", 722.024, 25.0], ["M7", 720.224, 25.0], ["M7", 718.424, 25.0],
  ["M7", 716.624, 25.0], ["M7", 714.824, 25.0], ["M7", 713.024, 25.0], ["M7", 835.424, 25.0],
  ["M7", 833.624, 25.0], ["M7", 831.824, 25.0], ["M7", 830.024, 25.0], ["M7", 828.224, 25.0],
  ["M7", 826.424, 25.0], ["M7", 824.624, 25.0], ["M7", 822.824, 25.0], ["M7", 821.024, 25.0],
  ["M7", 819.224, 25.0], ["M7", 817.424, 25.0], ["M7", 815.624, 25.0], ["M7", 813.824, 25.0],
  ["M7", 86.624, 75.0], ["M7", 84.824, 75.0], ["M7", 83.024, 75.0], ["M7", 81.224, 75.0],
  ["M7", 79.424, 75.0], ["M7", 77.624, 75.0], ["M7", 75.824, 75.0], ["M7", 74.024, 75.0],
  ["M7", 72.224, 75.0], ["M7", 70.424, 75.0], ["M7", 68.624, 75.0], ["M7", 66.824, 75.0],
  ["M7", 65.024, 75.0], ["M7", 63.224, 75.0], ["M7", 185.624, 75.0], ["M7", 183.824, 75.0],
  ["M7", 182.024, 75.0], ["M7", 180.224, 75.0], ["M7", 178.424, 75.0], ["M7", 176.624, 75.0],
  ["M7", 174.824, 75.0], ["M7", 173.024, 75.0], ["M7", 171.224, 75.0], ["M7", 169.424, 75.0],
  ["M7", 167.624, 75.0], ["M7", 165.824, 75.0], ["M7", 164.024, 75.0], ["M7", 286.424, 75.0],
  ["M7", 284.624, 75.0], ["M7", 282.824, 75.0], ["M7", 281.024, 75.0], ["M7", 279.224, 75.0],
  ["M7", 277.424, 75.0], ["M7", 275.624, 75.0], ["M7", 273.824, 75.0], ["M7", 272.024, 75.0],
  ["M7", 270.224, 75.0], ["M7", 268.424, 75.0], ["M7", 266.624, 75.0], ["M7", 264.824, 75.0],
  ["M7", 263.024, 75.0], ["M7", 385.424, 75.0], ["M7", 383.624, 75.0], ["M7", 381.824, 75.0],
  ["M7", 380.024, 75.0], ["M7", 378.224, 75.0], ["M7", 376.424, 75.0], ["M7", 374.624, 75.0],
  ["M7", 372.824, 75.0], ["M7", 371.024, 75.0], ["M7", 369.224, 75.0], ["M7", 367.424, 75.0],
  ["M7", 365.624, 75.0], ["M7", 363.824, 75.0], ["M7", 486.224, 75.0], ["M7", 484.424, 75.0],
  ["M7", 482.624, 75.0], ["M7", 480.824, 75.0], ["M7", 479.024, 75.0], ["M7", 477.224, 75.0],
  ["M7", 475.424, 75.0], ["M7", 473.624, 75.0], ["M7", 471.824, 75.0], ["M7", 470.024, 75.0],
  ["M7", 468.224, 75.0], ["M7", 466.424, 75.0], ["M7", 464.624, 75.0], ["M7", 585.224, 75.0],
  ["M7", 583.424, 75.0], ["M7", 581.624, 75.0], ["M7", 579.824, 75.0], ["M7", 578.024, 75.0],
  ["M7", 576.224, 75.0], ["M7", 574.424, 75.0], ["M7", 572.624, 75.0], ["M7", 570.824, 75.0],
  ["M7", 569.024, 75.0], ["M7", 567.224, 75.0], ["M7", 565.424, 75.0], ["M7", 563.624, 75.0],
  ["M7", 686.024, 75.0], ["M7", 684.224, 75.0], ["M7", 682.424, 75.0], ["M7", 680.624, 75.0],
  ["M7", 678.824, 75.0], ["M7", 677.024, 75.0], ["M7", 675.224, 75.0], ["M7", 673.424, 75.0],
  ["M7", 671.624, 75.0], ["M7", 669.824, 75.0], ["M7", 668.024, 75.0], ["M7", 666.224, 75.0],
  ["M7", 664.424, 75.0], ["M7", 786.824, 75.0], ["M7", 785.024, 75.0], ["M7", 783.224, 75.0],
  ["M7", 781.424, 75.0], ["M7", 779.624, 75.0], ["M7", 777.824, 75.0], ["M7", 776.024, 75.0],
  ["M7", 774.224, 75.0], ["M7", 772.424, 75.0], ["M7", 770.624, 75.0], ["M7", 768.824, 75.0],
  ["M7", 767.024, 75.0], ["M7", 765.224, 75.0], ["M7", 763.424, 75.0], ["M7", 36.224, 125.0],
  ["M7", 34.424, 125.0], ["M7", 32.624, 125.0], ["M7", 30.824, 125.0], ["M7", 29.024, 125.0],
  ["M7", 27.224, 125.0], ["M7", 25.424, 125.0], ["M7", 23.624, 125.0], ["M7", 21.824, 125.0],
  ["M7", 20.024, 125.0], ["M7", 18.224, 125.0], ["M7", 16.424, 125.0], ["M7", 14.624, 125.0],
  ["M7", 135.224, 125.0], ["M7", 133.424, 125.0], ["M7", 131.624, 125.0], ["M7", 129.824, 125.0],
  ["M7", 128.024, 125.0], ["M7", 126.224, 125.0], ["M7", 124.424, 125.0], ["M7", 122.624, 125.0],
  ["M7", 120.824, 125.0], ["M7", 119.024, 125.0], ["M7", 117.224, 125.0], ["M7", 115.424, 125.0],
  ["M7", 113.624, 125.0], ["M7", 236.024, 125.0], ["M7", 234.224, 125.0], ["M7", 232.424, 125.0],
  ["M7", 230.624, 125.0], ["M7", 228.824, 125.0], ["M7", 227.024, 125.0], ["M7", 225.224, 125.0],
  ["M7", 223.424, 125.0], ["M7", 221.624, 125.0], ["M7", 219.824, 125.0], ["M7", 218.024, 125.0],
  ["M7", 216.224, 125.0], ["M7", 214.424, 125.0], ["M7", 336.824, 125.0], ["M7", 335.024, 125.0],
  ["M7", 333.224, 125.0], ["M7", 331.424, 125.0], ["M7", 329.624, 125.0], ["M7", 327.824, 125.0],
  ["M7", 326.024, 125.0], ["M7", 324.224, 125.0], ["M7", 322.424, 125.0], ["M7", 320.624, 125.0],
  ["M7", 318.824, 125.0], ["M7", 317.024, 125.0], ["M7", 315.224, 125.0], ["M7", 313.424, 125.0],
  ["M7", 435.824, 125.0], ["M7", 434.024, 125.0], ["M7", 432.224, 125.0], ["M7", 430.424, 125.0],
  ["M7", 428.624, 125.0], ["M7", 426.824, 125.0], ["M7", 425.024, 125.0], ["M7", 423.224, 125.0],
  ["M7", 421.424, 125.0], ["M7", 419.624, 125.0], ["M7", 417.824, 125.0], ["M7", 416.024, 125.0],
  ["M7", 414.224, 125.0], ["M7", 536.624, 125.0], ["M7", 534.824, 125.0], ["M7", 533.024, 125.0],
  ["M7", 531.224, 125.0], ["M7", 529.424, 125.0], ["M7", 527.624, 125.0], ["M7", 525.824, 125.0],
  ["M7", 524.024, 125.0], ["M7", 522.224, 125.0], ["M7", 520.424, 125.0], ["M7", 518.624, 125.0],
  ["M7", 516.824, 125.0], ["M7", 515.024, 125.0], ["M7", 513.224, 125.0], ["M7", 635.624, 125.0],
  ["M7", 633.824, 125.0], ["M7", 632.024, 125.0], ["M7", 630.224, 125.0], ["M7", 628.424, 125.0],
  ["M7", 626.624, 125.0], ["M7", 624.824, 125.0], ["M7", 623.024, 125.0], ["M7", 621.224, 125.0],
  ["M7", 619.424, 125.0], ["M7", 617.624, 125.0], ["M7", 615.824, 125.0], ["M7", 614.024, 125.0],
  ["M7", 736.424, 125.0], ["M7", 734.624, 125.0], ["M7", 732.824, 125.0], ["M7", 731.024, 125.0],
  ["M7", 729.224, 125.0], ["M7", 727.424, 125.0], ["M7", 725.624, 125.0], ["M7", 723.824, 125.0],
  ["M7", 722.024, 125.0], ["M7", 720.224, 125.0], ["M7", 718.424, 125.0], ["M7", 716.624, 125.0],
  ["M7", 714.824, 125.0], ["M7", 713.024, 125.0], ["M7", 835.424, 125.0], ["M7", 833.624, 125.0],
  ["M7", 831.824, 125.0], ["M7", 830.024, 125.0], ["M7", 828.224, 125.0], ["M7", 826.424, 125.0],
  ["M7", 824.624, 125.0], ["M7", 822.824, 125.0], ["M7", 821.024, 125.0], ["M7", 819.224, 125.0],
  ["M7", 817.424, 125.0], ["M7", 815.624, 125.0], ["M7", 813.824, 125.0], ["M7", 86.624, 175.0],
  ["M7", 84.824, 175.0], ["M7", 83.024, 175.0], ["M7", 81.224, 175.0], ["M7", 79.424, 175.0],
  ["M7", 77.624, 175.0], ["M7", 75.824, 175.0], ["M7", 74.024, 175.0], ["M7", 72.224, 175.0],
  ["M7", 70.424, 175.0], ["M7", 68.624, 175.0], ["M7", 66.824, 175.0], ["M7", 65.024, 175.0],
  ["M7", 63.224, 175.0], ["M7", 185.624, 175.0], ["M7", 183.824, 175.0], ["M7", 182.024, 175.0],
  ["M7", 180.224, 175.0], ["M7", 178.424, 175.0], ["M7", 176.624, 175.0], ["M7", 174.824, 175.0],
  ["M7", 173.024, 175.0], ["M7", 171.224, 175.0], ["M7", 169.424, 175.0], ["M7", 167.624, 175.0],
  ["M7", 165.824, 175.0], ["M7", 164.024, 175.0], ["M7", 286.424, 175.0], ["M7", 284.624, 175.0],
  ["M7", 282.824, 175.0], ["M7", 281.024, 175.0], ["M7", 279.224, 175.0], ["M7", 277.424, 175.0],
  ["M7", 275.624, 175.0], ["M7", 273.824, 175.0], ["M7", 272.024, 175.0], ["M7", 270.224, 175.0],
  ["M7", 268.424, 175.0], ["M7", 266.624, 175.0], ["M7", 264.824, 175.0], ["M7", 263.024, 175.0],
  ["M7", 385.424, 175.0], ["M7", 383.624, 175.0], ["M7", 381.824, 175.0], ["M7", 380.024, 175.0],
  ["M7", 378.224, 175.0], ["M7", 376.424, 175.0], ["M7", 374.624, 175.0], ["M7", 372.824, 175.0],
  ["M7", 371.024, 175.0], ["M7", 369.224, 175.0], ["M7", 367.424, 175.0], ["M7", 365.624, 175.0],
  ["M7", 363.824, 175.0], ["M7", 486.224, 175.0], ["M7", 484.424, 175.0], ["M7", 482.624, 175.0],
  ["M7", 480.824, 175.0], ["M7", 479.024, 175.0], ["M7", 477.224, 175.0], ["M7", 475.424, 175.0],
  ["M7", 473.624, 175.0], ["M7", 471.824, 175.0], ["M7", 470.024, 175.0], ["M7", 468.224, 175.0],
  ["M7", 466.424, 175.0], ["M7", 464.624, 175.0], ["M7", 585.224, 175.0], ["M7", 583.424, 175.0],
  ["M7", 581.624, 175.0], ["M7", 579.824, 175.0], ["M7", 578.024, 175.0], ["M7", 576.224, 175.0],
  ["M7", 574.424, 175.0], ["M7", 572.624, 175.0], ["M7", 570.824, 175.0], ["M7", 569.024, 175.0],
  ["M7", 567.224, 175.0], ["M7", 565.424, 175.0], ["M7", 563.624, 175.0], ["M7", 686.024, 175.0],
  ["M7", 684.224, 175.0], ["M7", 682.424, 175.0], ["M7", 680.624, 175.0], ["M7", 678.824, 175.0],
  ["M7", 677.024, 175.0], ["M7", 675.224, 175.0], ["M7", 673.424, 175.0], ["M7", 671.624, 175.0],
  ["M7", 669.824, 175.0], ["M7", 668.024, 175.0], ["M7", 666.224, 175.0], ["M7", 664.424, 175.0],
  ["M7", 786.824, 175.0], ["M7", 785.024, 175.0], ["M7", 783.224, 175.0], ["M7", 781.424, 175.0],
  ["M7", 779.624, 175.0], ["M7", 777.824, 175.0], ["M7", 776.024, 175.0], ["M7", 774.224, 175.0],
  ["M7", 772.424, 175.0], ["M7", 770.624, 175.0], ["M7", 768.824, 175.0], ["M7", 767.024, 175.0],
  ["M7", 765.224, 175.0], ["M7", 763.424, 175.0], ["M7", 36.224, 225.0], ["M7", 34.424, 225.0],
  ["M7", 32.624, 225.0], ["M7", 30.824, 225.0], ["M7", 29.024, 225.0], ["M7", 27.224, 225.0],
  ["M7", 25.424, 225.0], ["M7", 23.624, 225.0], ["M7", 21.824, 225.0], ["M7", 20.024, 225.0],
  ["M7", 18.224, 225.0], ["M7", 16.424, 225.0], ["M7", 14.624, 225.0], ["M7", 135.224, 225.0],
  ["M7", 133.424, 225.0], ["M7", 131.624, 225.0], ["M7", 129.824, 225.0], ["M7", 128.024, 225.0],
  ["M7", 126.224, 225.0], ["M7", 124.424, 225.0], ["M7", 122.624, 225.0], ["M7", 120.824, 225.0],
  ["M7", 119.024, 225.0], ["M7", 117.224, 225.0], ["M7", 115.424, 225.0], ["M7", 113.624, 225.0],
  ["M7", 236.024, 225.0], ["M7", 234.224, 225.0], ["M7", 232.424, 225.0], ["M7", 230.624, 225.0],
  ["M7", 228.824, 225.0], ["M7", 227.024, 225.0], ["M7", 225.224, 225.0], ["M7", 223.424, 225.0],
  ["M7", 221.624, 225.0], ["M7", 219.824, 225.0], ["M7", 218.024, 225.0], ["M7", 216.224, 225.0],
  ["M7", 214.424, 225.0], ["M7", 336.824, 225.0], ["M7", 335.024, 225.0], ["M7", 333.224, 225.0],
  ["M7", 331.424, 225.0], ["M7", 329.624, 225.0], ["M7", 327.824, 225.0], ["M7", 326.024, 225.0],
  ["M7", 324.224, 225.0], ["M7", 322.424, 225.0], ["M7", 320.624, 225.0], ["M7", 318.824, 225.0],
  ["M7", 317.024, 225.0], ["M7", 315.224, 225.0], ["M7", 313.424, 225.0], ["M7", 435.824, 225.0],
  ["M7", 434.024, 225.0], ["M7", 432.224, 225.0], ["M7", 430.424, 225.0], ["M7", 428.624, 225.0],
  ["M7", 426.824, 225.0], ["M7", 425.024, 225.0], ["M7", 423.224, 225.0], ["M7", 421.424, 225.0],
  ["M7", 419.624, 225.0], ["M7", 417.824, 225.0], ["M7", 416.024, 225.0], ["M7", 414.224, 225.0],
  ["M7", 536.624, 225.0], ["M7", 534.824, 225.0], ["M7", 533.024, 225.0], ["M7", 531.224, 225.0],
  ["M7", 529.424, 225.0], ["M7", 527.624, 225.0], ["M7", 525.824, 225.0], ["M7", 524.024, 225.0],
  ["M7", 522.224, 225.0], ["M7", 520.424, 225.0], ["M7", 518.624, 225.0], ["M7", 516.824, 225.0],
  ["M7", 515.024, 225.0], ["M7", 513.224, 225.0], ["M7", 635.624, 225.0], ["M7", 633.824, 225.0],
  ["M7", 632.024, 225.0], ["M7", 630.224, 225.0], ["M7", 628.424, 225.0], ["M7", 626.624, 225.0],
  ["M7", 624.824, 225.0], ["M7", 623.024, 225.0], ["M7", 621.224, 225.0], ["M7", 619.424, 225.0],
  ["M7", 617.624, 225.0], ["M7", 615.824, 225.0], ["M7", 614.024, 225.0], ["M7", 736.424, 225.0],
  ["M7", 734.624, 225.0], ["M7", 732.824, 225.0], ["M7", 731.024, 225.0], ["M7", 729.224, 225.0],
  ["M7", 727.424, 225.0], ["M7", 725.624, 225.0], ["M7", 723.824, 225.0], ["M7", 722.024, 225.0],
  ["M7", 720.224, 225.0], ["M7", 718.424, 225.0], ["M7", 716.624, 225.0], ["M7", 714.824, 225.0],
  ["M7", 713.024, 225.0], ["M7", 835.424, 225.0], ["M7", 833.624, 225.0], ["M7", 831.824, 225.0],
  ["M7", 830.024, 225.0], ["M7", 828.224, 225.0], ["M7", 826.424, 225.0], ["M7", 824.624, 225.0],
  ["M7", 822.824, 225.0], ["M7", 821.024, 225.0], ["M7", 819.224, 225.0], ["M7", 817.424, 225.0],
  ["M7", 815.624, 225.0], ["M7", 813.824, 225.0],
]
# VDD_SW: 15 bumps, 201 feed points
VDD_SW = [
  ["M7", 935.234, 25.0], ["M7", 933.434, 25.0], ["M7", 931.634, 25.0], ["M7", 929.834, 25.0],
  ["M7", 928.034, 25.0], ["M7", 926.234, 25.0], ["M7", 924.434, 25.0], ["M7", 922.634, 25.0],
  ["M7", 920.834, 25.0], ["M7", 919.034, 25.0], ["M7", 917.234, 25.0], ["M7", 915.434, 25.0],
  ["M7", 913.634, 25.0], ["M7", 1136.834, 25.0], ["M7", 1135.034, 25.0], ["M7", 1133.234, 25.0],
  ["M7", 1131.434, 25.0], ["M7", 1129.634, 25.0], ["M7", 1127.834, 25.0], ["M7", 1126.034, 25.0],
  ["M7", 1124.234, 25.0], ["M7", 1122.434, 25.0], ["M7", 1120.634, 25.0], ["M7", 1118.834, 25.0],
  ["M7", 1117.034, 25.0], ["M7", 1115.234, 25.0], ["M7", 1113.434, 25.0], ["M7", 1336.634, 25.0],
  ["M7", 1334.834, 25.0], ["M7", 1333.034, 25.0], ["M7", 1331.234, 25.0], ["M7", 1329.434, 25.0],
  ["M7", 1327.634, 25.0], ["M7", 1325.834, 25.0], ["M7", 1324.034, 25.0], ["M7", 1322.234, 25.0],
  ["M7", 1320.434, 25.0], ["M7", 1318.634, 25.0], ["M7", 1316.834, 25.0], ["M7", 1315.034, 25.0],
  ["M7", 1313.234, 25.0], ["M7", 985.634, 75.0], ["M7", 983.834, 75.0], ["M7", 982.034, 75.0],
  ["M7", 980.234, 75.0], ["M7", 978.434, 75.0], ["M7", 976.634, 75.0], ["M7", 974.834, 75.0],
  ["M7", 973.034, 75.0], ["M7", 971.234, 75.0], ["M7", 969.434, 75.0], ["M7", 967.634, 75.0],
  ["M7", 965.834, 75.0], ["M7", 964.034, 75.0], ["M7", 1185.434, 75.0], ["M7", 1183.634, 75.0],
  ["M7", 1181.834, 75.0], ["M7", 1180.034, 75.0], ["M7", 1178.234, 75.0], ["M7", 1176.434, 75.0],
  ["M7", 1174.634, 75.0], ["M7", 1172.834, 75.0], ["M7", 1171.034, 75.0], ["M7", 1169.234, 75.0],
  ["M7", 1167.434, 75.0], ["M7", 1165.634, 75.0], ["M7", 1163.834, 75.0], ["M7", 1385.234, 75.0],
  ["M7", 1383.434, 75.0], ["M7", 1381.634, 75.0], ["M7", 1379.834, 75.0], ["M7", 1378.034, 75.0],
  ["M7", 1376.234, 75.0], ["M7", 1374.434, 75.0], ["M7", 1372.634, 75.0], ["M7", 1370.834, 75.0],
  ["M7", 1369.034, 75.0], ["M7", 1367.234, 75.0], ["M7", 1365.434, 75.0], ["M7", 1363.634, 75.0],
  ["M7", 935.234, 125.0], ["M7", 933.434, 125.0], ["M7", 931.634, 125.0], ["M7", 929.834, 125.0],
  ["M7", 928.034, 125.0], ["M7", 926.234, 125.0], ["M7", 924.434, 125.0], ["M7", 922.634, 125.0],
  ["M7", 920.834, 125.0], ["M7", 919.034, 125.0], ["M7", 917.234, 125.0], ["M7", 915.434, 125.0],
  ["M7", 913.634, 125.0], ["M7", 1136.834, 125.0], ["M7", 1135.034, 125.0], ["M7", 1133.234, 125.0],
  ["M7", 1131.434, 125.0], ["M7", 1129.634, 125.0], ["M7", 1127.834, 125.0], ["M7", 1126.034, 125.0],
  ["M7", 1124.234, 125.0], ["M7", 1122.434, 125.0], ["M7", 1120.634, 125.0], ["M7", 1118.834, 125.0],
  ["M7", 1117.034, 125.0], ["M7", 1115.234, 125.0], ["M7", 1113.434, 125.0], ["M7", 1336.634, 125.0],
  ["M7", 1334.834, 125.0], ["M7", 1333.034, 125.0], ["M7", 1331.234, 125.0], ["M7", 1329.434, 125.0],
  ["M7", 1327.634, 125.0], ["M7", 1325.834, 125.0], ["M7", 1324.034, 125.0], ["M7", 1322.234, 125.0],
  ["M7", 1320.434, 125.0], ["M7", 1318.634, 125.0], ["M7", 1316.834, 125.0], ["M7", 1315.034, 125.0],
  ["M7", 1313.234, 125.0], ["M7", 985.634, 175.0], ["M7", 983.834, 175.0], ["M7", 982.034, 175.0],
  ["M7", 980.234, 175.0], ["M7", 978.434, 175.0], ["M7", 976.634, 175.0], ["M7", 974.834, 175.0],
  ["M7", 973.034, 175.0], ["M7", 971.234, 175.0], ["M7", 969.434, 175.0], ["M7", 967.634, 175.0],
  ["M7", 965.834, 175.0], ["M7", 964.034, 175.0], ["M7", 1185.434, 175.0], ["M7", 1183.634, 175.0],
  ["M7", 1181.834, 175.0], ["M7", 1180.034, 175.0], ["M7", 1178.234, 175.0], ["M7", 1176.434, 175.0],
  ["M7", 1174.634, 175.0], ["M7", 1172.834, 175.0], ["M7", 1171.034, 175.0], ["M7", 1169.234, 175.0],
  ["M7", 1167.434, 175.0], ["M7", 1165.634, 175.0], ["M7", 1163.834, 175.0], ["M7", 1385.234, 175.0],
  ["M7", 1383.434, 175.0], ["M7", 1381.634, 175.0], ["M7", 1379.834, 175.0], ["M7", 1378.034, 175.0],
  ["M7", 1376.234, 175.0], ["M7", 1374.434, 175.0], ["M7", 1372.634, 175.0], ["M7", 1370.834, 175.0],
  ["M7", 1369.034, 175.0], ["M7", 1367.234, 175.0], ["M7", 1365.434, 175.0], ["M7", 1363.634, 175.0],
  ["M7", 935.234, 225.0], ["M7", 933.434, 225.0], ["M7", 931.634, 225.0], ["M7", 929.834, 225.0],
  ["M7", 928.034, 225.0], ["M7", 926.234, 225.0], ["M7", 924.434, 225.0], ["M7", 922.634, 225.0],
  ["M7", 920.834, 225.0], ["M7", 919.034, 225.0], ["M7", 917.234, 225.0], ["M7", 915.434, 225.0],
  ["M7", 913.634, 225.0], ["M7", 1136.834, 225.0], ["M7", 1135.034, 225.0], ["M7", 1133.234, 225.0],
  ["M7", 1131.434, 225.0], ["M7", 1129.634, 225.0], ["M7", 1127.834, 225.0], ["M7", 1126.034, 225.0],
  ["M7", 1124.234, 225.0], ["M7", 1122.434, 225.0], ["M7", 1120.634, 225.0], ["M7", 1118.834, 225.0],
  ["M7", 1117.034, 225.0], ["M7", 1115.234, 225.0], ["M7", 1113.434, 225.0], ["M7", 1336.634, 225.0],
  ["M7", 1334.834, 225.0], ["M7", 1333.034, 225.0], ["M7", 1331.234, 225.0], ["M7", 1329.434, 225.0],
  ["M7", 1327.634, 225.0], ["M7", 1325.834, 225.0], ["M7", 1324.034, 225.0], ["M7", 1322.234, 225.0],
  ["M7", 1320.434, 225.0], ["M7", 1318.634, 225.0], ["M7", 1316.834, 225.0], ["M7", 1315.034, 225.0],
  ["M7", 1313.234, 225.0],
]
# VSS: 72 bumps, 958 feed points
VSS = [
  ["M7", 85.880, 25.0], ["M7", 84.080, 25.0], ["M7", 82.280, 25.0], ["M7", 80.480, 25.0],
  ["M7", 78.680, 25.0], ["M7", 76.880, 25.0], ["M7", 75.080, 25.0], ["M7", 73.280, 25.0],
  ["M7", 71.480, 25.0], ["M7", 69.680, 25.0], ["M7", 67.880, 25.0], ["M7", 66.080, 25.0],
  ["M7", 64.280, 25.0], ["M7", 186.680, 25.0], ["M7", 184.880, 25.0], ["M7", 183.080, 25.0],
  ["M7", 181.280, 25.0], ["M7", 179.480, 25.0], ["M7", 177.680, 25.0], ["M7", 175.880, 25.0],
  ["M7", 174.080, 25.0], ["M7", 172.280, 25.0], ["M7", 170.480, 25.0], ["M7", 168.680, 25.0],
  ["M7", 166.880, 25.0], ["M7", 165.080, 25.0], ["M7", 163.280, 25.0], ["M7", 285.680, 25.0],
  ["M7", 283.880, 25.0], ["M7", 282.080, 25.0], ["M7", 280.280, 25.0], ["M7", 278.480, 25.0],
  ["M7", 276.680, 25.0], ["M7", 274.880, 25.0], ["M7", 273.080, 25.0], ["M7", 271.280, 25.0],
  ["M7", 269.480, 25.0], ["M7", 267.680, 25.0], ["M7", 265.880, 25.0], ["M7", 264.080, 25.0],
  ["M7", 386.480, 25.0], ["M7", 384.680, 25.0], ["M7", 382.880, 25.0], ["M7", 381.080, 25.0],
  ["M7", 379.280, 25.0], ["M7", 377.480, 25.0], ["M7", 375.680, 25.0], ["M7", 373.880, 25.0],
  ["M7", 372.080, 25.0], ["M7", 370.280, 25.0], ["M7", 368.480, 25.0], ["M7", 366.680, 25.0],
  ["M7", 364.880, 25.0], ["M7", 363.080, 25.0], ["M7", 485.480, 25.0], ["M7", 483.680, 25.0],
  ["M7", 481.880, 25.0], ["M7", 480.080, 25.0], ["M7", 478.280, 25.0], ["M7", 476.480, 25.0],
  ["M7", 474.680, 25.0], ["M7", 472.880, 25.0], ["M7", 471.080, 25.0], ["M7", 469.280, 25.0],
  ["M7", 467.480, 25.0], ["M7", 465.680, 25.0], ["M7", 463.880, 25.0], ["M7", 586.280, 25.0],
  ["M7", 584.480, 25.0], ["M7", 582.680, 25.0], ["M7", 580.880, 25.0], ["M7", 579.080, 25.0],
  ["M7", 577.280, 25.0], ["M7", 575.480, 25.0], ["M7", 573.680, 25.0], ["M7", 571.880, 25.0],
  ["M7", 570.080, 25.0], ["M7", 568.280, 25.0], ["M7", 566.480, 25.0], ["M7", 564.680, 25.0],
  ["M7", 685.280, 25.0], ["M7", 683.480, 25.0], ["M7", 681.680, 25.0], ["M7", 679.880, 25.0],
  ["M7", 678.080, 25.0], ["M7", 676.280, 25.0], ["M7", 674.480, 25.0], ["M7", 672.680, 25.0],
  ["M7", 670.880, 25.0], ["M7", 669.080, 25.0], ["M7", 667.280, 25.0], ["M7", 665.480, 25.0],
  ["M7", 663.680, 25.0], ["M7", 786.080, 25.0], ["M7", 784.280, 25.0], ["M7", 782.480, 25.0],
  ["M7", 780.680, 25.0], ["M7", 778.880, 25.0], ["M7", 777.080, 25.0], ["M7", 775.280, 25.0],
  ["M7", 773.480, 25.0], ["M7", 771.680, 25.0], ["M7", 769.880, 25.0], ["M7", 768.080, 25.0],
  ["M7", 766.280, 25.0], ["M7", 764.480, 25.0], ["M7", 885.890, 25.0], ["M7", 884.090, 25.0],
  ["M7", 882.290, 25.0], ["M7", 880.490, 25.0], ["M7", 878.690, 25.0], ["M7", 876.890, 25.0],
  ["M7", 875.090, 25.0], ["M7", 873.290, 25.0], ["M7", 871.490, 25.0], ["M7", 869.690, 25.0],
  ["M7", 867.890, 25.0], ["M7", 866.090, 25.0], ["M7", 864.290, 25.0], ["M7", 986.690, 25.0],
  ["M7", 984.890, 25.0], ["M7", 983.090, 25.0], ["M7", 981.290, 25.0], ["M7", 979.490, 25.0],
  ["M7", 977.690, 25.0], ["M7", 975.890, 25.0], ["M7", 974.090, 25.0], ["M7", 972.290, 25.0],
  ["M7", 970.490, 25.0], ["M7", 968.690, 25.0], ["M7", 966.890, 25.0], ["M7", 965.090, 25.0],
  ["M7", 963.290, 25.0], ["M7", 1085.690, 25.0], ["M7", 1083.890, 25.0], ["M7", 1082.090, 25.0],
  ["M7", 1080.290, 25.0], ["M7", 1078.490, 25.0], ["M7", 1076.690, 25.0], ["M7", 1074.890, 25.0],
  ["M7", 1073.090, 25.0], ["M7", 1071.290, 25.0], ["M7", 1069.490, 25.0], ["M7", 1067.690, 25.0],
  ["M7", 1065.890, 25.0], ["M7", 1064.090, 25.0], ["M7", 1186.490, 25.0], ["M7", 1184.690, 25.0],
  ["M7", 1182.890, 25.0], ["M7", 1181.090, 25.0], ["M7", 1179.290, 25.0], ["M7", 1177.490, 25.0],
  ["M7", 1175.690, 25.0], ["M7", 1173.890, 25.0], ["M7", 1172.090, 25.0], ["M7", 1170.290, 25.0],
  ["M7", 1168.490, 25.0], ["M7", 1166.690, 25.0], ["M7", 1164.890, 25.0], ["M7", 1163.090, 25.0],
  ["M7", 1285.490, 25.0], ["M7", 1283.690, 25.0], ["M7", 1281.890, 25.0], ["M7", 1280.090, 25.0],
  ["M7", 1278.290, 25.0], ["M7", 1276.490, 25.0], ["M7", 1274.690, 25.0], ["M7", 1272.890, 25.0],
  ["M7", 1271.090, 25.0], ["M7", 1269.290, 25.0], ["M7", 1267.490, 25.0], ["M7", 1265.690, 25.0],
  ["M7", 1263.890, 25.0], ["M7", 1386.290, 25.0], ["M7", 1384.490, 25.0], ["M7", 1382.690, 25.0],
  ["M7", 1380.890, 25.0], ["M7", 1379.090, 25.0], ["M7", 1377.290, 25.0], ["M7", 1375.490, 25.0],
  ["M7", 1373.690, 25.0], ["M7", 1371.890, 25.0], ["M7", 1370.090, 25.0], ["M7", 1368.290, 25.0],
  ["M7", 1366.490, 25.0], ["M7", 1364.690, 25.0], ["M7", 35.480, 75.0], ["M7", 33.680, 75.0],
  ["M7", 31.880, 75.0], ["M7", 30.080, 75.0], ["M7", 28.280, 75.0], ["M7", 26.480, 75.0],
  ["M7", 24.680, 75.0], ["M7", 22.880, 75.0], ["M7", 21.080, 75.0], ["M7", 19.280, 75.0],
  ["M7", 17.480, 75.0], ["M7", 15.680, 75.0], ["M7", 13.880, 75.0], ["M7", 136.280, 75.0],
  ["M7", 134.480, 75.0], ["M7", 132.680, 75.0], ["M7", 130.880, 75.0], ["M7", 129.080, 75.0],
  ["M7", 127.280, 75.0], ["M7", 125.480, 75.0], ["M7", 123.680, 75.0], ["M7", 121.880, 75.0],
  ["M7", 120.080, 75.0], ["M7", 118.280, 75.0], ["M7", 116.480, 75.0], ["M7", 114.680, 75.0],
  ["M7", 235.280, 75.0], ["M7", 233.480, 75.0], ["M7", 231.680, 75.0], ["M7", 229.880, 75.0],
  ["M7", 228.080, 75.0], ["M7", 226.280, 75.0], ["M7", 224.480, 75.0], ["M7", 222.680, 75.0],
  ["M7", 220.880, 75.0], ["M7", 219.080, 75.0], ["M7", 217.280, 75.0], ["M7", 215.480, 75.0],
  ["M7", 213.680, 75.0], ["M7", 336.080, 75.0], ["M7", 334.280, 75.0], ["M7", 332.480, 75.0],
  ["M7", 330.680, 75.0], ["M7", 328.880, 75.0], ["M7", 327.080, 75.0], ["M7", 325.280, 75.0],
  ["M7", 323.480, 75.0], ["M7", 321.680, 75.0], ["M7", 319.880, 75.0], ["M7", 318.080, 75.0],
  ["M7", 316.280, 75.0], ["M7", 314.480, 75.0], ["M7", 436.880, 75.0], ["M7", 435.080, 75.0],
  ["M7", 433.280, 75.0], ["M7", 431.480, 75.0], ["M7", 429.680, 75.0], ["M7", 427.880, 75.0],
  ["M7", 426.080, 75.0], ["M7", 424.280, 75.0], ["M7", 422.480, 75.0], ["M7", 420.680, 75.0],
  ["M7", 418.880, 75.0], ["M7", 417.080, 75.0], ["M7", 415.280, 75.0], ["M7", 413.480, 75.0],
  ["M7", 535.880, 75.0], ["M7", 534.080, 75.0], ["M7", 532.280, 75.0], ["M7", 530.480, 75.0],
  ["M7", 528.680, 75.0], ["M7", 526.880, 75.0], ["M7", 525.080, 75.0], ["M7", 523.280, 75.0],
  ["M7", 521.480, 75.0], ["M7", 519.680, 75.0], ["M7", 517.880, 75.0], ["M7", 516.080, 75.0],
  ["M7", 514.280, 75.0], ["M7", 636.680, 75.0], ["M7", 634.880, 75.0], ["M7", 633.080, 75.0],
  ["M7", 631.280, 75.0], ["M7", 629.480, 75.0], ["M7", 627.680, 75.0], ["M7", 625.880, 75.0],
  ["M7", 624.080, 75.0], ["M7", 622.280, 75.0], ["M7", 620.480, 75.0], ["M7", 618.680, 75.0],
  ["M7", 616.880, 75.0], ["M7", 615.080, 75.0], ["M7", 613.280, 75.0], ["M7", 735.680, 75.0],
  ["M7", 733.880, 75.0], ["M7", 732.080, 75.0], ["M7", 730.280, 75.0], ["M7", 728.480, 75.0],
  ["M7", 726.680, 75.0], ["M7", 724.880, 75.0], ["M7", 723.080, 75.0], ["M7", 721.280, 75.0],
  ["M7", 719.480, 75.0], ["M7", 717.680, 75.0], ["M7", 715.880, 75.0], ["M7", 714.080, 75.0],
  ["M7", 836.480, 75.0], ["M7", 834.680, 75.0], ["M7", 832.880, 75.0], ["M7", 831.080, 75.0],
  ["M7", 829.280, 75.0], ["M7", 827.480, 75.0], ["M7", 825.680, 75.0], ["M7", 823.880, 75.0],
  ["M7", 822.080, 75.0], ["M7", 820.280, 75.0], ["M7", 818.480, 75.0], ["M7", 816.680, 75.0],
  ["M7", 814.880, 75.0], ["M7", 813.080, 75.0], ["M7", 936.290, 75.0], ["M7", 934.490, 75.0],
  ["M7", 932.690, 75.0], ["M7", 930.890, 75.0], ["M7", 929.090, 75.0], ["M7", 927.290, 75.0],
  ["M7", 925.490, 75.0], ["M7", 923.690, 75.0], ["M7", 921.890, 75.0], ["M7", 920.090, 75.0],
  ["M7", 918.290, 75.0], ["M7", 916.490, 75.0], ["M7", 914.690, 75.0], ["M7", 1035.290, 75.0],
  ["M7", 1033.490, 75.0], ["M7", 1031.690, 75.0], ["M7", 1029.890, 75.0], ["M7", 1028.090, 75.0],
  ["M7", 1026.290, 75.0], ["M7", 1024.490, 75.0], ["M7", 1022.690, 75.0], ["M7", 1020.890, 75.0],
  ["M7", 1019.090, 75.0], ["M7", 1017.290, 75.0], ["M7", 1015.490, 75.0], ["M7", 1013.690, 75.0],
  ["M7", 1136.090, 75.0], ["M7", 1134.290, 75.0], ["M7", 1132.490, 75.0], ["M7", 1130.690, 75.0],
  ["M7", 1128.890, 75.0], ["M7", 1127.090, 75.0], ["M7", 1125.290, 75.0], ["M7", 1123.490, 75.0],
  ["M7", 1121.690, 75.0], ["M7", 1119.890, 75.0], ["M7", 1118.090, 75.0], ["M7", 1116.290, 75.0],
  ["M7", 1114.490, 75.0], ["M7", 1236.890, 75.0], ["M7", 1235.090, 75.0], ["M7", 1233.290, 75.0],
  ["M7", 1231.490, 75.0], ["M7", 1229.690, 75.0], ["M7", 1227.890, 75.0], ["M7", 1226.090, 75.0],
  ["M7", 1224.290, 75.0], ["M7", 1222.490, 75.0], ["M7", 1220.690, 75.0], ["M7", 1218.890, 75.0],
  ["M7", 1217.090, 75.0], ["M7", 1215.290, 75.0], ["M7", 1213.490, 75.0], ["M7", 1335.890, 75.0],
  ["M7", 1334.090, 75.0], ["M7", 1332.290, 75.0], ["M7", 1330.490, 75.0], ["M7", 1328.690, 75.0],
  ["M7", 1326.890, 75.0], ["M7", 1325.090, 75.0], ["M7", 1323.290, 75.0], ["M7", 1321.490, 75.0],
  ["M7", 1319.690, 75.0], ["M7", 1317.890, 75.0], ["M7", 1316.090, 75.0], ["M7", 1314.290, 75.0],
  ["M7", 1436.690, 75.0], ["M7", 1434.890, 75.0], ["M7", 1433.090, 75.0], ["M7", 1431.290, 75.0],
  ["M7", 1429.490, 75.0], ["M7", 1427.690, 75.0], ["M7", 1425.890, 75.0], ["M7", 1424.090, 75.0],
  ["M7", 1422.290, 75.0], ["M7", 1420.490, 75.0], ["M7", 1418.690, 75.0], ["M7", 1416.890, 75.0],
  ["M7", 1415.090, 75.0], ["M7", 1413.290, 75.0], ["M7", 85.880, 125.0], ["M7", 84.080, 125.0],
  ["M7", 82.280, 125.0], ["M7", 80.480, 125.0], ["M7", 78.680, 125.0], ["M7", 76.880, 125.0],
  ["M7", 75.080, 125.0], ["M7", 73.280, 125.0], ["M7", 71.480, 125.0], ["M7", 69.680, 125.0],
  ["M7", 67.880, 125.0], ["M7", 66.080, 125.0], ["M7", 64.280, 125.0], ["M7", 186.680, 125.0],
  ["M7", 184.880, 125.0], ["M7", 183.080, 125.0], ["M7", 181.280, 125.0], ["M7", 179.480, 125.0],
  ["M7", 177.680, 125.0], ["M7", 175.880, 125.0], ["M7", 174.080, 125.0], ["M7", 172.280, 125.0],
  ["M7", 170.480, 125.0], ["M7", 168.680, 125.0], ["M7", 166.880, 125.0], ["M7", 165.080, 125.0],
  ["M7", 163.280, 125.0], ["M7", 285.680, 125.0], ["M7", 283.880, 125.0], ["M7", 282.080, 125.0],
  ["M7", 280.280, 125.0], ["M7", 278.480, 125.0], ["M7", 276.680, 125.0], ["M7", 274.880, 125.0],
  ["M7", 273.080, 125.0], ["M7", 271.280, 125.0], ["M7", 269.480, 125.0], ["M7", 267.680, 125.0],
  ["M7", 265.880, 125.0], ["M7", 264.080, 125.0], ["M7", 386.480, 125.0], ["M7", 384.680, 125.0],
  ["M7", 382.880, 125.0], ["M7", 381.080, 125.0], ["M7", 379.280, 125.0], ["M7", 377.480, 125.0],
  ["M7", 375.680, 125.0], ["M7", 373.880, 125.0], ["M7", 372.080, 125.0], ["M7", 370.280, 125.0],
  ["M7", 368.480, 125.0], ["M7", 366.680, 125.0], ["M7", 364.880, 125.0], ["M7", 363.080, 125.0],
  ["M7", 485.480, 125.0], ["M7", 483.680, 125.0], ["M7", 481.880, 125.0], ["M7", 480.080, 125.0],
  ["M7", 478.280, 125.0], ["M7", 476.480, 125.0], ["M7", 474.680, 125.0], ["M7", 472.880, 125.0],
  ["M7", 471.080, 125.0], ["M7", 469.280, 125.0], ["M7", 467.480, 125.0], ["M7", 465.680, 125.0],
  ["M7", 463.880, 125.0], ["M7", 586.280, 125.0], ["M7", 584.480, 125.0], ["M7", 582.680, 125.0],
  ["M7", 580.880, 125.0], ["M7", 579.080, 125.0], ["M7", 577.280, 125.0], ["M7", 575.480, 125.0],
  ["M7", 573.680, 125.0], ["M7", 571.880, 125.0], ["M7", 570.080, 125.0], ["M7", 568.280, 125.0],
  ["M7", 566.480, 125.0], ["M7", 564.680, 125.0], ["M7", 685.280, 125.0], ["M7", 683.480, 125.0],
  ["M7", 681.680, 125.0], ["M7", 679.880, 125.0], ["M7", 678.080, 125.0], ["M7", 676.280, 125.0],
  ["M7", 674.480, 125.0], ["M7", 672.680, 125.0], ["M7", 670.880, 125.0], ["M7", 669.080, 125.0],
  ["M7", 667.280, 125.0], ["M7", 665.480, 125.0], ["M7", 663.680, 125.0], ["M7", 786.080, 125.0],
  ["M7", 784.280, 125.0], ["M7", 782.480, 125.0], ["M7", 780.680, 125.0], ["M7", 778.880, 125.0],
  ["M7", 777.080, 125.0], ["M7", 775.280, 125.0], ["M7", 773.480, 125.0], ["M7", 771.680, 125.0],
  ["M7", 769.880, 125.0], ["M7", 768.080, 125.0], ["M7", 766.280, 125.0], ["M7", 764.480, 125.0],
  ["M7", 885.890, 125.0], ["M7", 884.090, 125.0], ["M7", 882.290, 125.0], ["M7", 880.490, 125.0],
  ["M7", 878.690, 125.0], ["M7", 876.890, 125.0], ["M7", 875.090, 125.0], ["M7", 873.290, 125.0],
  ["M7", 871.490, 125.0], ["M7", 869.690, 125.0], ["M7", 867.890, 125.0], ["M7", 866.090, 125.0],
  ["M7", 864.290, 125.0], ["M7", 986.690, 125.0], ["M7", 984.890, 125.0], ["M7", 983.090, 125.0],
  ["M7", 981.290, 125.0], ["M7", 979.490, 125.0], ["M7", 977.690, 125.0], ["M7", 975.890, 125.0],
  ["M7", 974.090, 125.0], ["M7", 972.290, 125.0], ["M7", 970.490, 125.0], ["M7", 968.690, 125.0],
  ["M7", 966.890, 125.0], ["M7", 965.090, 125.0], ["M7", 963.290, 125.0], ["M7", 1085.690, 125.0],
  ["M7", 1083.890, 125.0], ["M7", 1082.090, 125.0], ["M7", 1080.290, 125.0], ["M7", 1078.490, 125.0],
  ["M7", 1076.690, 125.0], ["M7", 1074.890, 125.0], ["M7", 1073.090, 125.0], ["M7", 1071.290, 125.0],
  ["M7", 1069.490, 125.0], ["M7", 1067.690, 125.0], ["M7", 1065.890, 125.0], ["M7", 1064.090, 125.0],
  ["M7", 1186.490, 125.0], ["M7", 1184.690, 125.0], ["M7", 1182.890, 125.0], ["M7", 1181.090, 125.0],
  ["M7", 1179.290, 125.0], ["M7", 1177.490, 125.0], ["M7", 1175.690, 125.0], ["M7", 1173.890, 125.0],
  ["M7", 1172.090, 125.0], ["M7", 1170.290, 125.0], ["M7", 1168.490, 125.0], ["M7", 1166.690, 125.0],
  ["M7", 1164.890, 125.0], ["M7", 1163.090, 125.0], ["M7", 1285.490, 125.0], ["M7", 1283.690, 125.0],
  ["M7", 1281.890, 125.0], ["M7", 1280.090, 125.0], ["M7", 1278.290, 125.0], ["M7", 1276.490, 125.0],
  ["M7", 1274.690, 125.0], ["M7", 1272.890, 125.0], ["M7", 1271.090, 125.0], ["M7", 1269.290, 125.0],
  ["M7", 1267.490, 125.0], ["M7", 1265.690, 125.0], ["M7", 1263.890, 125.0], ["M7", 1386.290, 125.0],
  ["M7", 1384.490, 125.0], ["M7", 1382.690, 125.0], ["M7", 1380.890, 125.0], ["M7", 1379.090, 125.0],
  ["M7", 1377.290, 125.0], ["M7", 1375.490, 125.0], ["M7", 1373.690, 125.0], ["M7", 1371.890, 125.0],
  ["M7", 1370.090, 125.0], ["M7", 1368.290, 125.0], ["M7", 1366.490, 125.0], ["M7", 1364.690, 125.0],
  ["M7", 35.480, 175.0], ["M7", 33.680, 175.0], ["M7", 31.880, 175.0], ["M7", 30.080, 175.0],
  ["M7", 28.280, 175.0], ["M7", 26.480, 175.0], ["M7", 24.680, 175.0], ["M7", 22.880, 175.0],
  ["M7", 21.080, 175.0], ["M7", 19.280, 175.0], ["M7", 17.480, 175.0], ["M7", 15.680, 175.0],
  ["M7", 13.880, 175.0], ["M7", 136.280, 175.0], ["M7", 134.480, 175.0], ["M7", 132.680, 175.0],
  ["M7", 130.880, 175.0], ["M7", 129.080, 175.0], ["M7", 127.280, 175.0], ["M7", 125.480, 175.0],
  ["M7", 123.680, 175.0], ["M7", 121.880, 175.0], ["M7", 120.080, 175.0], ["M7", 118.280, 175.0],
  ["M7", 116.480, 175.0], ["M7", 114.680, 175.0], ["M7", 235.280, 175.0], ["M7", 233.480, 175.0],
  ["M7", 231.680, 175.0], ["M7", 229.880, 175.0], ["M7", 228.080, 175.0], ["M7", 226.280, 175.0],
  ["M7", 224.480, 175.0], ["M7", 222.680, 175.0], ["M7", 220.880, 175.0], ["M7", 219.080, 175.0],
  ["M7", 217.280, 175.0], ["M7", 215.480, 175.0], ["M7", 213.680, 175.0], ["M7", 336.080, 175.0],
  ["M7", 334.280, 175.0], ["M7", 332.480, 175.0], ["M7", 330.680, 175.0], ["M7", 328.880, 175.0],
  ["M7", 327.080, 175.0], ["M7", 325.280, 175.0], ["M7", 323.480, 175.0], ["M7", 321.680, 175.0],
  ["M7", 319.880, 175.0], ["M7", 318.080, 175.0], ["M7", 316.280, 175.0], ["M7", 314.480, 175.0],
  ["M7", 436.880, 175.0], ["M7", 435.080, 175.0], ["M7", 433.280, 175.0], ["M7", 431.480, 175.0],
  ["M7", 429.680, 175.0], ["M7", 427.880, 175.0], ["M7", 426.080, 175.0], ["M7", 424.280, 175.0],
  ["M7", 422.480, 175.0], ["M7", 420.680, 175.0], ["M7", 418.880, 175.0], ["M7", 417.080, 175.0],
  ["M7", 415.280, 175.0], ["M7", 413.480, 175.0], ["M7", 535.880, 175.0], ["M7", 534.080, 175.0],
  ["M7", 532.280, 175.0], ["M7", 530.480, 175.0], ["M7", 528.680, 175.0], ["M7", 526.880, 175.0],
  ["M7", 525.080, 175.0], ["M7", 523.280, 175.0], ["M7", 521.480, 175.0], ["M7", 519.680, 175.0],
  ["M7", 517.880, 175.0], ["M7", 516.080, 175.0], ["M7", 514.280, 175.0], ["M7", 636.680, 175.0],
  ["M7", 634.880, 175.0], ["M7", 633.080, 175.0], ["M7", 631.280, 175.0], ["M7", 629.480, 175.0],
  ["M7", 627.680, 175.0], ["M7", 625.880, 175.0], ["M7", 624.080, 175.0], ["M7", 622.280, 175.0],
  ["M7", 620.480, 175.0], ["M7", 618.680, 175.0], ["M7", 616.880, 175.0], ["M7", 615.080, 175.0],
  ["M7", 613.280, 175.0], ["M7", 735.680, 175.0], ["M7", 733.880, 175.0], ["M7", 732.080, 175.0],
  ["M7", 730.280, 175.0], ["M7", 728.480, 175.0], ["M7", 726.680, 175.0], ["M7", 724.880, 175.0],
  ["M7", 723.080, 175.0], ["M7", 721.280, 175.0], ["M7", 719.480, 175.0], ["M7", 717.680, 175.0],
  ["M7", 715.880, 175.0], ["M7", 714.080, 175.0], ["M7", 836.480, 175.0], ["M7", 834.680, 175.0],
  ["M7", 832.880, 175.0], ["M7", 831.080, 175.0], ["M7", 829.280, 175.0], ["M7", 827.480, 175.0],
  ["M7", 825.680, 175.0], ["M7", 823.880, 175.0], ["M7", 822.080, 175.0], ["M7", 820.280, 175.0],
  ["M7", 818.480, 175.0], ["M7", 816.680, 175.0], ["M7", 814.880, 175.0], ["M7", 813.080, 175.0],
  ["M7", 936.290, 175.0], ["M7", 934.490, 175.0], ["M7", 932.690, 175.0], ["M7", 930.890, 175.0],
  ["M7", 929.090, 175.0], ["M7", 927.290, 175.0], ["M7", 925.490, 175.0], ["M7", 923.690, 175.0],
  ["M7", 921.890, 175.0], ["M7", 920.090, 175.0], ["M7", 918.290, 175.0], ["M7", 916.490, 175.0],
  ["M7", 914.690, 175.0], ["M7", 1035.290, 175.0], ["M7", 1033.490, 175.0], ["M7", 1031.690, 175.0],
  ["M7", 1029.890, 175.0], ["M7", 1028.090, 175.0], ["M7", 1026.290, 175.0], ["M7", 1024.490, 175.0],
  ["M7", 1022.690, 175.0], ["M7", 1020.890, 175.0], ["M7", 1019.090, 175.0], ["M7", 1017.290, 175.0],
  ["M7", 1015.490, 175.0], ["M7", 1013.690, 175.0], ["M7", 1136.090, 175.0], ["M7", 1134.290, 175.0],
  ["M7", 1132.490, 175.0], ["M7", 1130.690, 175.0], ["M7", 1128.890, 175.0], ["M7", 1127.090, 175.0],
  ["M7", 1125.290, 175.0], ["M7", 1123.490, 175.0], ["M7", 1121.690, 175.0], ["M7", 1119.890, 175.0],
  ["M7", 1118.090, 175.0], ["M7", 1116.290, 175.0], ["M7", 1114.490, 175.0], ["M7", 1236.890, 175.0],
  ["M7", 1235.090, 175.0], ["M7", 1233.290, 175.0], ["M7", 1231.490, 175.0], ["M7", 1229.690, 175.0],
  ["M7", 1227.890, 175.0], ["M7", 1226.090, 175.0], ["M7", 1224.290, 175.0], ["M7", 1222.490, 175.0],
  ["M7", 1220.690, 175.0], ["M7", 1218.890, 175.0], ["M7", 1217.090, 175.0], ["M7", 1215.290, 175.0],
  ["M7", 1213.490, 175.0], ["M7", 1335.890, 175.0], ["M7", 1334.090, 175.0], ["M7", 1332.290, 175.0],
  ["M7", 1330.490, 175.0], ["M7", 1328.690, 175.0], ["M7", 1326.890, 175.0], ["M7", 1325.090, 175.0],
  ["M7", 1323.290, 175.0], ["M7", 1321.490, 175.0], ["M7", 1319.690, 175.0], ["M7", 1317.890, 175.0],
  ["M7", 1316.090, 175.0], ["M7", 1314.290, 175.0], ["M7", 1436.690, 175.0], ["M7", 1434.890, 175.0],
  ["M7", 1433.090, 175.0], ["M7", 1431.290, 175.0], ["M7", 1429.490, 175.0], ["M7", 1427.690, 175.0],
  ["M7", 1425.890, 175.0], ["M7", 1424.090, 175.0], ["M7", 1422.290, 175.0], ["M7", 1420.490, 175.0],
  ["M7", 1418.690, 175.0], ["M7", 1416.890, 175.0], ["M7", 1415.090, 175.0], ["M7", 1413.290, 175.0],
  ["M7", 85.880, 225.0], ["M7", 84.080, 225.0], ["M7", 82.280, 225.0], ["M7", 80.480, 225.0],
  ["M7", 78.680, 225.0], ["M7", 76.880, 225.0], ["M7", 75.080, 225.0], ["M7", 73.280, 225.0],
  ["M7", 71.480, 225.0], ["M7", 69.680, 225.0], ["M7", 67.880, 225.0], ["M7", 66.080, 225.0],
  ["M7", 64.280, 225.0], ["M7", 186.680, 225.0], ["M7", 184.880, 225.0], ["M7", 183.080, 225.0],
  ["M7", 181.280, 225.0], ["M7", 179.480, 225.0], ["M7", 177.680, 225.0], ["M7", 175.880, 225.0],
  ["M7", 174.080, 225.0], ["M7", 172.280, 225.0], ["M7", 170.480, 225.0], ["M7", 168.680, 225.0],
  ["M7", 166.880, 225.0], ["M7", 165.080, 225.0], ["M7", 163.280, 225.0], ["M7", 285.680, 225.0],
  ["M7", 283.880, 225.0], ["M7", 282.080, 225.0], ["M7", 280.280, 225.0], ["M7", 278.480, 225.0],
  ["M7", 276.680, 225.0], ["M7", 274.880, 225.0], ["M7", 273.080, 225.0], ["M7", 271.280, 225.0],
  ["M7", 269.480, 225.0], ["M7", 267.680, 225.0], ["M7", 265.880, 225.0], ["M7", 264.080, 225.0],
  ["M7", 386.480, 225.0], ["M7", 384.680, 225.0], ["M7", 382.880, 225.0], ["M7", 381.080, 225.0],
  ["M7", 379.280, 225.0], ["M7", 377.480, 225.0], ["M7", 375.680, 225.0], ["M7", 373.880, 225.0],
  ["M7", 372.080, 225.0], ["M7", 370.280, 225.0], ["M7", 368.480, 225.0], ["M7", 366.680, 225.0],
  ["M7", 364.880, 225.0], ["M7", 363.080, 225.0], ["M7", 485.480, 225.0], ["M7", 483.680, 225.0],
  ["M7", 481.880, 225.0], ["M7", 480.080, 225.0], ["M7", 478.280, 225.0], ["M7", 476.480, 225.0],
  ["M7", 474.680, 225.0], ["M7", 472.880, 225.0], ["M7", 471.080, 225.0], ["M7", 469.280, 225.0],
  ["M7", 467.480, 225.0], ["M7", 465.680, 225.0], ["M7", 463.880, 225.0], ["M7", 586.280, 225.0],
  ["M7", 584.480, 225.0], ["M7", 582.680, 225.0], ["M7", 580.880, 225.0], ["M7", 579.080, 225.0],
  ["M7", 577.280, 225.0], ["M7", 575.480, 225.0], ["M7", 573.680, 225.0], ["M7", 571.880, 225.0],
  ["M7", 570.080, 225.0], ["M7", 568.280, 225.0], ["M7", 566.480, 225.0], ["M7", 564.680, 225.0],
  ["M7", 685.280, 225.0], ["M7", 683.480, 225.0], ["M7", 681.680, 225.0], ["M7", 679.880, 225.0],
  ["M7", 678.080, 225.0], ["M7", 676.280, 225.0], ["M7", 674.480, 225.0], ["M7", 672.680, 225.0],
  ["M7", 670.880, 225.0], ["M7", 669.080, 225.0], ["M7", 667.280, 225.0], ["M7", 665.480, 225.0],
  ["M7", 663.680, 225.0], ["M7", 786.080, 225.0], ["M7", 784.280, 225.0], ["M7", 782.480, 225.0],
  ["M7", 780.680, 225.0], ["M7", 778.880, 225.0], ["M7", 777.080, 225.0], ["M7", 775.280, 225.0],
  ["M7", 773.480, 225.0], ["M7", 771.680, 225.0], ["M7", 769.880, 225.0], ["M7", 768.080, 225.0],
  ["M7", 766.280, 225.0], ["M7", 764.480, 225.0], ["M7", 885.890, 225.0], ["M7", 884.090, 225.0],
  ["M7", 882.290, 225.0], ["M7", 880.490, 225.0], ["M7", 878.690, 225.0], ["M7", 876.890, 225.0],
  ["M7", 875.090, 225.0], ["M7", 873.290, 225.0], ["M7", 871.490, 225.0], ["M7", 869.690, 225.0],
  ["M7", 867.890, 225.0], ["M7", 866.090, 225.0], ["M7", 864.290, 225.0], ["M7", 986.690, 225.0],
  ["M7", 984.890, 225.0], ["M7", 983.090, 225.0], ["M7", 981.290, 225.0], ["M7", 979.490, 225.0],
  ["M7", 977.690, 225.0], ["M7", 975.890, 225.0], ["M7", 974.090, 225.0], ["M7", 972.290, 225.0],
  ["M7", 970.490, 225.0], ["M7", 968.690, 225.0], ["M7", 966.890, 225.0], ["M7", 965.090, 225.0],
  ["M7", 963.290, 225.0], ["M7", 1085.690, 225.0], ["M7", 1083.890, 225.0], ["M7", 1082.090, 225.0],
  ["M7", 1080.290, 225.0], ["M7", 1078.490, 225.0], ["M7", 1076.690, 225.0], ["M7", 1074.890, 225.0],
  ["M7", 1073.090, 225.0], ["M7", 1071.290, 225.0], ["M7", 1069.490, 225.0], ["M7", 1067.690, 225.0],
  ["M7", 1065.890, 225.0], ["M7", 1064.090, 225.0], ["M7", 1186.490, 225.0], ["M7", 1184.690, 225.0],
  ["M7", 1182.890, 225.0], ["M7", 1181.090, 225.0], ["M7", 1179.290, 225.0], ["M7", 1177.490, 225.0],
  ["M7", 1175.690, 225.0], ["M7", 1173.890, 225.0], ["M7", 1172.090, 225.0], ["M7", 1170.290, 225.0],
  ["M7", 1168.490, 225.0], ["M7", 1166.690, 225.0], ["M7", 1164.890, 225.0], ["M7", 1163.090, 225.0],
  ["M7", 1285.490, 225.0], ["M7", 1283.690, 225.0], ["M7", 1281.890, 225.0], ["M7", 1280.090, 225.0],
  ["M7", 1278.290, 225.0], ["M7", 1276.490, 225.0], ["M7", 1274.690, 225.0], ["M7", 1272.890, 225.0],
  ["M7", 1271.090, 225.0], ["M7", 1269.290, 225.0], ["M7", 1267.490, 225.0], ["M7", 1265.690, 225.0],
  ["M7", 1263.890, 225.0], ["M7", 1386.290, 225.0], ["M7", 1384.490, 225.0], ["M7", 1382.690, 225.0],
  ["M7", 1380.890, 225.0], ["M7", 1379.090, 225.0], ["M7", 1377.290, 225.0], ["M7", 1375.490, 225.0],
  ["M7", 1373.690, 225.0], ["M7", 1371.890, 225.0], ["M7", 1370.090, 225.0], ["M7", 1368.290, 225.0],
  ["M7", 1366.490, 225.0], ["M7", 1364.690, 225.0],
]
