source $::env(HRT_BLOCK_DIR)/setup.tcl

# SCAN MODE
# Case analysis holds scan_mode at 0 in the flow, so repair_design leaves its net
# alone: in top-S1 it reached every clock gate's test enable and the switched segment
# unbuffered, with 5.24 ns of slew. It is repaired here with the case analysis lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# SETUP REPAIR
# repair_design has buffered the spine on RVT. Setup repair may also swap cells
# to LVT and SLVT where slack needs it. Its buffers join the switched domain
# before detailed placement (voltage_area.tcl).
unset_dont_use [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
set_dont_use [lsearch -all -inline -not -regexp $::env(DONT_USE_CELLS) {_ASAP7_75t_S?L$}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap -verbose
