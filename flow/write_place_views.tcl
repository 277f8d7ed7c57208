# Placed design as DEF and Verilog

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(TNR_PLACED_DEF)

# Filler, tap and end cells carry no logic.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $::env(TNR_PLACED_NETLIST)

# A copy without the scan outputs, which the RTL ties low, for the equivalence check
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(TNR_PLACED_FUNCTIONAL_NETLIST)
