# Hand-off views of the final layout at one corner (TNR_VIEW_PART: model, func or shift)

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 1030 "Views are written with one corner loaded, not $::env(CORNERS)"
}
set part $::env(TNR_VIEW_PART)
set views $::env(TNR_VIEWS_DIR)
# Files carry the level's name (tnr_r2); the cell is tnr.
set view_name $::env(TNR_VIEW_NAME)
file mkdir $views
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

if { $part == "model" } {
  # Constraints without the driving cells
  # The timing model would count the clock port's driving cell into every arc, so the
  # SDC is read again from a copy without set_driving_cell.
  set sdc_copy $::env(OBJECTS_DIR)/tnr_views_$view_corner.sdc
  set input [open $::env(TNR_FUNC_SDC)]
  set output [open $sdc_copy w]
  foreach line [split [read $input] \n] {
    if { ![regexp {^\s*set_driving_cell\M} $line] } {
      puts $output $line
    }
  }
  close $input
  close $output
  source $sdc_copy
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${view_name}_$view_corner.spef
  read_spef $views/${view_name}_$view_corner.spef

  # Timing model; its clock latency is the tree's own
  set_clock_latency -source 0 [all_clocks]
  write_timing_model $views/${view_name}_$view_corner.lib

  if { $view_corner eq [lindex $::env(TNR_VIEW_CORNERS) 0] } {
    write_abstract_lef -bloat_occupied_layers $views/$view_name.lef
  }
} else {
  # Mode constraints with the port budgets written out
  # The budgets count from the registers' mean clock arrival, which the sign-off helper
  # finds from this corner's parasitics, so the SPEF is read before the SDC and each
  # corner gets its own copy.
  read_spef $views/${view_name}_$view_corner.spef
  source $::env(TNR_[string toupper $part]_SDC)
  write_sdc $views/${view_name}_${part}_$view_corner.sdc
}
