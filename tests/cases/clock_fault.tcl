# Writes a copy of a routed DEF in which the register behind ref_data[0] is clocked straight
# from the core_clk port, off the tree. The clock measurement must fail on it.
# Environment: TNR_MEASURE_LEFS, TNR_MEASURE_LIBS, TNR_MEASURE_DEF, TNR_MEASURE_SDC, TNR_FAULT_DEF.

foreach lef $::env(TNR_MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(TNR_MEASURE_LIBS) {
  read_liberty $lib
}
read_def $::env(TNR_MEASURE_DEF)
set ::clock_tree_built 1
source $::env(TNR_MEASURE_SDC)

set end [lindex [find_timing_paths -from [get_ports {ref_data[0]}] -path_delay max] 0]
set register [get_cells -of_objects [$end pin]]
set block [ord::get_db_block]
set inst [sta::sta_to_db_inst $register]
set clock_pin ""
foreach iterm [$inst getITerms] {
  if { [[$iterm getMTerm] getName] eq "CLK" } {
    set clock_pin $iterm
  }
}
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]
puts "fault: [get_full_name $register]/CLK moved onto the core_clk port net"
write_def $::env(TNR_FAULT_DEF)
