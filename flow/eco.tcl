# Repairs on the routed database: setup, hold, slew and capacitance on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc

# Constraints against the routed tree
set ::clock_tree_built 1
source $::env(TNR_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc tnr_report_timing {label} {
  puts "ECO $label: setup worst [format %.1f [sta::worst_slack -max]],\
    tns [format %.1f [sta::total_negative_slack -max]], hold worst [format %.1f [sta::worst_slack -min]]"
}

# Timing sees extracted wires only once they are read back as SPEF.
proc tnr_extract {} {
  set spef $::env(OBJECTS_DIR)/eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

tnr_extract
tnr_report_timing before

# The router's own repair loop where the tool has one, else one round by hand
if { [env_var_exists_and_non_empty TNR_ROUTED_REPAIR_TCL] } {
  source $::env(TNR_ROUTED_REPAIR_TCL)
} else {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_design_helper
  set ::env(HOLD_SLACK_MARGIN) $::env(TNR_ECO_HOLD_MARGIN)
  repair_timing_helper
  detailed_placement

  # Nets on new, moved or resized cells lose their wires and are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 1020 "[dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

tnr_extract
tnr_report_timing after
check_antennas
if { ![design_is_routed] } {
  utl::error FLW 1021 "The design has unrouted nets after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
