source $::env(HRT_ROOT)/flow/lib/floorplan.tcl
source $::env(HRT_ROOT)/flow/lib/scan.tcl

set ::bank_sram_master fakeram_256x128
set ::bank_corridor_height 5.4          ;# between the middle columns' macros
set ::bank_stack_gap 0.96               ;# between the two macros of a column
set ::bank_scan_chains 4
set ::bank_sdc $::env(HRT_ROOT)/constraints/hrt_bank.sdc
