# Clock insertion delay, skew and port-register skew of a routed layout at one corner and mode
# Inputs come from the environment: TNR_MEASURE_DEF, _LEFS, _LIBS, _SPEF, _SDC, _CORNER, _MODE,
# and the limits TNR_MAX_SKEW and TNR_MAX_IMBALANCE (ps), TNR_PORT_WINDOW_SHARE and
# TNR_PORT_WINDOW_LEAST (ps).

foreach lef $::env(TNR_MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(TNR_MEASURE_LIBS) {
  read_liberty $lib
}
read_def $::env(TNR_MEASURE_DEF)
read_spef $::env(TNR_MEASURE_SPEF)
set ::clock_tree_built 1
source $::env(TNR_MEASURE_SDC)
set_propagated_clock [all_clocks]
set label "$::env(TNR_MEASURE_MODE)/$::env(TNR_MEASURE_CORNER)"
puts "read $::env(TNR_MEASURE_DEF), $::env(TNR_MEASURE_SPEF) and $::env(TNR_MEASURE_SDC) at $label"

# Register clock pins
# Macros and clock gates are not sinks of the tree, as in the port budgets of the SDC.
# The macros are clocked early on purpose, so their clock pins are listed apart.
set latencies {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if { [get_full_name $inst] in $macros } {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
      puts [format "macro clock pin %s: %.1f ps" [get_full_name $pin] [expr { ($early + $late) / 2.0 }]]
    }
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if { [llength [get_property $output clocks]] } {
      set gate 1
    }
  }
  if { $gate } {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    dict set latencies $clock [get_full_name $pin] [expr { ($early + $late) / 2.0 }]
  }
}

# Port registers: ends of paths from data inputs, starts of paths to outputs
set ports {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [get_ports -quiet [lmap port [all_inputs] {
  expr { [get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port] }
}]]
if { [llength $inputs] } {
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if { [$end is_path_delay] || ![$end is_check] } {
      continue
    }
    set clock_pin [[$end target_clk_path] pin]
    dict set ports [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if { [get_property $pin direction] eq "input" && ![get_property $pin is_port] } {
    dict set ports [get_full_name $pin] 1
  }
}

if { [dict size $latencies] == 0 } {
  puts "clocks $label: FAIL, no clock reaches a register"
  exit 1
}

set failed 0
proc verdict {value limit} {
  upvar failed failed
  if { $value > $limit } {
    set failed 1
    return FAIL
  }
  return PASS
}

set means {}
dict for {clock pins} $latencies {
  set values [dict values $pins]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set means $clock $mean
  set skew [expr { $high - $low }]
  puts [format "%s clock %s: %d registers, insertion mean %.1f min %.1f max %.1f ps" \
    [verdict $skew $::env(TNR_MAX_SKEW)] $clock [llength $values] $mean $low $high]
  puts [format "  skew %.1f ps (limit %.1f)" $skew $::env(TNR_MAX_SKEW)]
  set order [lsort -real -stride 2 -index 1 $pins]
  puts [format "  earliest %s at %.1f ps, latest %s at %.1f ps" [lindex $order 0] [lindex $order 1] \
    [lindex $order end-1] [lindex $order end]]

  set period [get_property [get_clocks $clock] period]
  set window [expr { max($::env(TNR_PORT_WINDOW_SHARE) * $period, $::env(TNR_PORT_WINDOW_LEAST)) }]
  set worst 0.0
  set worst_pin ""
  set count 0
  set over 0
  dict for {pin latency} $pins {
    if { ![dict exists $ports $pin] } {
      continue
    }
    incr count
    set offset [expr { abs($latency - $mean) }]
    if { $offset > $window } {
      incr over
    }
    if { $offset > $worst } {
      set worst $offset
      set worst_pin $pin
    }
  }
  if { $count } {
    puts [format "%s port registers of %s: %d, worst %.1f ps from the mean at %s (window %.1f), %d over" \
      [verdict $worst $window] $clock $count $worst $worst_pin $window $over]
  }
}

# Insertion delay of the related clocks against each other
set clocks [dict keys $means]
foreach first $clocks {
  foreach second $clocks {
    if { [string compare $first $second] >= 0 } {
      continue
    }
    set gap [expr { abs([dict get $means $first] - [dict get $means $second]) }]
    puts [format "%s insertion of %s against %s: %.1f ps apart (limit %.1f)" \
      [verdict $gap $::env(TNR_MAX_IMBALANCE)] $first $second $gap $::env(TNR_MAX_IMBALANCE)]
  }
}

if { $failed } {
  puts "clocks $label: FAIL"
  exit 1
}
puts "clocks $label: PASS"
