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

# Worst paths
set check $::env(PATHS_CHECK)
set delay [expr { $check eq "setup" ? "max" : "min" }]
report_checks -path_delay $delay -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -sort_by_slack -fields {input_pins fanout} -digits 2 > $::env(PATHS_REPORT)
report_worst_slack -$delay -digits 2
report_tns -$delay -digits 2
