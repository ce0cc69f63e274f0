source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# NET NAMES
# Verilog keeps nets and instances in one name space, and the database does not.
# Each further port buffer of an input (setup.tcl) drives a net of its own name,
# so the final netlist of top-R32 could not be read by Icarus, Yosys or sta. Such a
# net takes the suffix _net here, before the final netlist and parasitics are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 973 "Net $name shares its name with an instance, and ${name}_net is taken."
  }
  $net rename ${name}_net
  incr renamed
}
utl::info FLW 974 "$renamed nets renamed apart from instances of the same name."

write_db $::env(RESULTS_DIR)/5_route.odb
