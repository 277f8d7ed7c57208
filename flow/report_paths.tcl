# Worst paths of the final layout in functional mode, one corner a session

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
if { [file extension $::env(PATHS_LAYOUT)] eq ".odb" } {
  read_db $::env(PATHS_LAYOUT)
} else {
  read_def $::env(PATHS_LAYOUT)
}

# Parasitics and constraints
# The port budgets in the SDC are computed from clock arrivals, so the parasitics come first.
# They are read again afterwards, since the timer keeps the reduced nets that it built for
# those arrivals and the SDC's loads would not reach them.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PATHS_SPEF)

set check $::env(PATHS_CHECK)
set delay [expr { $check eq "setup" ? "max" : "min" }]

# Port paths: from the data inputs, then to the outputs
# Only the clocks' own path groups are read. A reset port's paths carry its max-delay bound
# and fall in another group, so they are left out.
if { [info exists ::env(PATHS_PORTS)] && $::env(PATHS_PORTS) } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_inputs [lmap port [all_inputs] {
    expr { [get_full_name $port] in $clock_ports ? [continue] : $port }
  }]
  set groups [lmap clock [all_clocks] { get_name $clock }]
  if { [llength $data_inputs] == 0 || [llength $groups] == 0 } {
    utl::error FLW 1201 "No clock or no data input to report"
  }
  report_checks -from $data_inputs -path_group $groups -path_delay $delay \
    -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pins fanout} -digits 2 > $::env(PATHS_REPORT)
  report_checks -to [all_outputs] -path_group $groups -path_delay $delay \
    -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pins fanout} -digits 2 >> $::env(PATHS_REPORT)
} elseif { [info exists ::env(PATHS_THROUGH)] } {
  # Paths through the outputs of the listed instances (an ECO's spare cells)
  set input [open $::env(PATHS_THROUGH)]
  set pins {}
  foreach name [split [string trim [read $input]] \n] {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      if { [get_property $pin direction] eq "output" } {
        lappend pins $pin
      }
    }
  }
  close $input
  if { [llength $pins] == 0 } {
    utl::error FLW 1202 "No output pin of the cells in $::env(PATHS_THROUGH)"
  }
  report_checks -through $pins -path_delay $delay -group_path_count $::env(PATHS_COUNT) \
    -endpoint_path_count 1 -sort_by_slack -fields {input_pins fanout} -digits 2 > $::env(PATHS_REPORT)
} else {
  # Worst paths
  report_checks -path_delay $delay -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -sort_by_slack -fields {input_pins fanout} -digits 2 > $::env(PATHS_REPORT)
  report_worst_slack -$delay -digits 2
  report_tns -$delay -digits 2
}
