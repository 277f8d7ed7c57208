# ECO 1, final database: the spliced DEF becomes 6_final.odb and 6_final.v, and is timed
# with the flow's extraction for the run's log. Sign-off judges it from the DEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef $::env(TNR_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Timing on extracted wires
set ::clock_tree_built 1
source $::env(TNR_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
puts "ECO final: setup worst [format %.1f [sta::worst_slack -max]],\
  hold worst [format %.1f [sta::worst_slack -min]]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
check_antennas
if { ![design_is_routed] } {
  utl::error FLW 1120 "ECO final: the design has unrouted nets"
}
