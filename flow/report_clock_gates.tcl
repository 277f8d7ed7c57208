# Clock gates of the final layout and the sinks behind them, one corner a session

foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}
foreach lef $::env(GATES_LEFS) {
  read_lef $lef
}
if { [file extension $::env(GATES_LAYOUT)] eq ".odb" } {
  read_db $::env(GATES_LAYOUT)
} else {
  read_def $::env(GATES_LAYOUT)
}

# Parasitics and constraints, read as in the worst-path report
read_spef $::env(GATES_SPEF)
set ::clock_tree_built 1
source $::env(GATES_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(GATES_SPEF)
if { [llength [all_clocks]] == 0 } {
  utl::error FLW 1101 "$::env(GATES_SDC) defines no clock"
}

# The slow corner is read for setup, so sinks get their late arrival there, and the fast
# corner for hold, so they get their early one. Every sink is clocked on the rising edge.
set corner $::env(GATES_CORNER)
switch $corner {
  slow { set arrival_kind late; set arrival_property arrival_max_rise }
  fast { set arrival_kind early; set arrival_property arrival_min_rise }
  default { utl::error FLW 1102 "GATES_CORNER is $corner, not slow or fast" }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cell kinds, by master
set kinds {}
proc cell_kind {inst} {
  global kinds
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set name [$master getName]
  if { ![dict exists $kinds $name] } {
    set cell [$inst liberty_cell]
    if { [$master isBlock] } {
      dict set kinds $name macro
    } elseif { $cell eq "NULL" } {
      dict set kinds $name other
    } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      dict set kinds $name repeater
    } else {
      dict set kinds $name logic
    }
  }
  return [dict get $kinds $name]
}

proc clock_output {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if { [llength [get_property $pin clocks]] } {
      return $pin
    }
  }
  return ""
}

proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if { !$found } {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Tree below a net
# Walks through buffers and inverters and stops at sinks and at the next clock gate.
# Returns {sinks gates others}, a sink as {pin level kind}, a gate as {instance level}.
proc walk_tree {net} {
  set sinks {}
  set gates {}
  set others 0
  set queue [list [list $net 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set kind [cell_kind $inst]
      if { $kind eq "repeater" } {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if { [llength $next] } {
            lappend queue [list $next [expr { $level + 1 }]]
          }
        }
      } elseif { $kind eq "logic" && [clock_output $inst] ne "" } {
        lappend gates [list $inst $level]
      } elseif { [get_property $pin is_register_clock] } {
        lappend sinks [list $pin $level [expr { $kind eq "macro" ? "macro" : "flop" }]]
      } else {
        incr others
      }
    }
  }
  return [list $sinks $gates $others]
}

proc arrival {pin} {
  global arrival_property
  set value [get_property $pin $arrival_property]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    utl::error FLW 1103 "No clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc unit_of {name} {
  foreach part [split $name .] {
    if { [string match u_* $part] } {
      return $part
    }
  }
  return -
}

# Figures of one tree: sink count, arrivals, box, distance and levels
proc tree_figures {sinks x y} {
  global micron
  set flops 0
  set macros 0
  set values {}
  set levels {}
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink pin level kind
    if { $kind eq "macro" } {
      incr macros
    } else {
      incr flops
    }
    lappend values [arrival $pin]
    lappend levels $level
    lassign [pin_place $pin] sx sy
    lappend xs $sx
    lappend ys $sy
  }
  if { [llength $values] == 0 } {
    return [list 0 0 0 - - - - - - - - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set distance [expr { (abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)) / $micron }]
  set level_low [tcl::mathfunc::min {*}$levels]
  set level_high [tcl::mathfunc::max {*}$levels]
  return [list [llength $values] $flops $macros \
    [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr { $high - $low }]] \
    [format %.1f [expr { $x0 / double($micron) }]] [format %.1f [expr { $y0 / double($micron) }]] \
    [format %.1f [expr { $x1 / double($micron) }]] [format %.1f [expr { $y1 / double($micron) }]] \
    [format %.1f $distance] \
    [expr { $level_low == $level_high ? $level_low : "$level_low-$level_high" }] $values]
}

# Trees of each clock, from its port down to the gates, then below every gate
set rows {}
set groups {}
set gate_count 0
set gate_names {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $source]]]
    set root [get_nets -quiet [[$bterm getNet] getName]]
    if { [llength $root] == 0 } {
      utl::error FLW 1104 "No net on the clock port [get_full_name $source]"
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set pending [list [list $root $clock_name ungated $x $y 0.0 0 0]]
    while { [llength $pending] } {
      lassign [lindex $pending 0] net name unit x y clock_arrival above fanout
      set pending [lrange $pending 1 end]
      lassign [walk_tree $net] sinks gates others
      set figures [tree_figures $sinks $x $y]
      set values [lindex $figures end]
      lappend rows [list $name $unit $clock_name [format %.1f [expr { $x / double($micron) }]] \
        [format %.1f [expr { $y / double($micron) }]] [format %.1f $clock_arrival] $above \
        [llength $gates] {*}[lrange $figures 0 end-1] $fanout $others]
      foreach sink $sinks value $values {
        set sink_unit [unit_of [get_full_name [[lindex $sink 0] instance]]]
        set key [list $sink_unit $clock_name [expr { $unit eq "ungated" ? "ungated" : "gated" }]]
        dict lappend groups $key $value
      }
      if { $unit ne "ungated" && [lindex $figures 0] } {
        dict lappend groups [list $unit $clock_name spread] [list [lindex $figures 6] $name]
      }
      foreach gate $gates {
        lassign $gate inst level
        incr gate_count
        set gate_name [get_full_name $inst]
        lappend gate_names $gate_name
        set box [[sta::sta_to_db_inst $inst] getBBox]
        set gate_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set gate_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set clock_pin ""
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
          if { [llength [get_property $pin clocks]] } {
            set clock_pin $pin
          }
        }
        set output [clock_output $inst]
        set gated_net [get_nets -quiet -of_objects $output]
        set gate_fanout [llength [get_pins -quiet -of_objects $gated_net -filter "direction == input"]]
        lappend pending [list $gated_net $gate_name [unit_of $gate_name] $gate_x $gate_y \
          [arrival $clock_pin] [expr { $above + $level }] $gate_fanout]
      }
    }
  }
}
if { $gate_count == 0 } {
  utl::error FLW 1105 "No clock gate found below [get_name [all_clocks]]"
}

# Report
set report [open $::env(GATES_REPORT) w]
puts $report "Clock gates of $::env(GATES_LAYOUT) at the $corner corner"
puts $report "Parasitics $::env(GATES_SPEF), constraints $::env(GATES_SDC)"
puts $report "Arrivals: $arrival_kind, rising edge, ps. Places: um. Distance: from the gate (or the clock port)\
  to the centre of its sinks' box, Manhattan."
puts $report "Levels: buffers and inverters between the gate and its sinks. Above: the same from the clock port\
  to the gate."
puts $report ""
set format "%-52s %-10s %-8s %6s %6s %6s %5s %5s %5s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %5s"
puts $report [format $format gate unit clock x y clk above gates sinks flops macros \
  min mean max spread box_x0 box_y0 box_x1 box_y1 distance levels fanout other]
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  lassign $row name unit clock_name x y clock_arrival above gates sinks flops macros \
    low mean high spread x0 y0 x1 y1 distance levels fanout others
  puts $report [format $format $name $unit $clock_name $x $y $clock_arrival $above $gates $sinks $flops $macros \
    $low $mean $high $spread $x0 $y0 $x1 $y1 $distance $levels $fanout $others]
}

# Summary per unit and clock: gated against ungated sinks
puts $report ""
puts $report "Units"
set format "%-12s %-8s %5s %6s %8s %6s %8s %8s %7s  %s"
puts $report [format $format unit clock gates gated mean ungated mean gated-un spread "widest gate"]
set keys [lsort -unique [lmap key [dict keys $groups] { lrange $key 0 1 }]]
foreach key $keys {
  lassign $key unit clock_name
  set gated {}
  set ungated {}
  set spreads {}
  catch { set gated [dict get $groups [list $unit $clock_name gated]] }
  catch { set ungated [dict get $groups [list $unit $clock_name ungated]] }
  catch { set spreads [dict get $groups [list $unit $clock_name spread]] }
  set gated_mean -
  set ungated_mean -
  set difference -
  if { [llength $gated] } {
    set gated_mean [format %.1f [expr { [tcl::mathop::+ {*}$gated] / [llength $gated] }]]
  }
  if { [llength $ungated] } {
    set ungated_mean [format %.1f [expr { [tcl::mathop::+ {*}$ungated] / [llength $ungated] }]]
  }
  if { [llength $gated] && [llength $ungated] } {
    set difference [format %+.1f [expr { $gated_mean - $ungated_mean }]]
  }
  set widest [list - -]
  if { [llength $spreads] } {
    set widest [lindex [lsort -real -decreasing -index 0 $spreads] 0]
  }
  puts $report [format $format $unit $clock_name [llength $spreads] [llength $gated] $gated_mean \
    [llength $ungated] $ungated_mean $difference {*}$widest]
}
puts $report ""

# Gating check at each gate's enable: setup at the slow corner, hold at the fast one
set check_kind [expr { $corner eq "slow" ? "setup" : "hold" }]
set path_delay [expr { $corner eq "slow" ? "max" : "min" }]
set format "%-52s %-10s %8s"
puts $report "Gating checks ($check_kind, ps)"
puts $report [format $format gate unit slack]
set worst ""
set failing 0
foreach gate_name [lsort $gate_names] {
  set enables [get_pins -quiet $gate_name/ENA]
  if { [llength $enables] == 0 } {
    utl::error FLW 1106 "Clock gate $gate_name has no enable pin ENA"
  }
  set paths [find_timing_paths -to $enables -path_delay $path_delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 1107 "No timed path reaches $gate_name/ENA"
  }
  set path [lindex $paths 0]
  set slack [expr { [get_property $path slack] }]
  if { $slack < 0 } {
    incr failing
  }
  if { $worst eq "" || $slack < [lindex $worst 0] } {
    set worst [list $slack $gate_name]
  }
  puts $report [format $format $gate_name [unit_of $gate_name] [format %.1f $slack]]
}
puts $report ""
puts $report [format "gating checks: %d gates, worst %s slack %.1f ps at %s, %d below zero" \
  [llength $gate_names] $check_kind {*}$worst $failing]
puts $report "clock gates: $gate_count"
close $report
puts "clock gates: $gate_count, report $::env(GATES_REPORT)"
if { $failing } {
  utl::error FLW 1108 "$failing clock gates fail their $check_kind check"
}
