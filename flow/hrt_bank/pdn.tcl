source $::env(HRT_BLOCK_DIR)/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 running north over the
# whole block. The straps are the block's supply pins, which the top joins from
# M6, and over an SRAM they cross its M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::bank_sram_master \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
