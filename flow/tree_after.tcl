# After the tree: macro clocks, cfg_clk balance, constraints again, repair

set block [ord::get_db_block]

# Ungated nets of a clock tree
# Such a net reaches the clock port through buffers alone, so a macro hung on it is never
# clocked behind a gate.
proc tnr_ungated_nets {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set found [list $root]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
      if { $cell eq "" || ![get_property $cell is_buffer] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock arrival at a pin at one corner, midway between early and late
proc tnr_arrival {pin scene clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] \
      %f:%f early late] == 2 } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

# Mean clock arrival at a clock's registers, from an even sample of its flops
proc tnr_mean_arrival {clock scene {count 150}} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set step [expr { max(1, [llength $pins] / $count) }]
  set sum 0.0
  set found 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set arrival [tnr_arrival [lindex $pins $i] $scene $clock]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr found
    }
  }
  if { $found == 0 } {
    utl::error FLW 1005 "No clock arrival found for $clock"
  }
  return [expr { $sum / $found }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene_name [[lindex [sta::scenes] 0] name]

# Macro clock pins
# Each macro gets a buffer at its clock pin, fed from the ungated tree net that brings the
# pin closest to its target at the slow corner. The target is the registers' mean arrival
# less TNR_MACRO_CLOCK_ADVANCE. The macro inputs need 50 ps of hold, while every path into
# or out of a macro has over 400 ps of setup slack, so an early macro clock meets that
# hold without hold buffers in front of the pin edge.
# A macro behind its own clock gate keeps the gate ahead of its buffer, and the gate is
# hung on the tree net, so the pin's lead counts the gate's delay too.
# The nets tried are the nearest whose own arrival leaves room for the delay from the
# net to the pin, measured on the nearest net first. Their drivers can lie over 100 um
# away, and with the buffer at the pin that wire comes ahead of it (65 ps of slew at
# u_win_odd in 1.0), so the buffer, with its gate, is tried at the pin and then at steps
# towards the driver, and a net is taken only where the slew at the gate's and buffer's
# pins and at the macro pin is within TNR_MACRO_CLOCK_SLEW.
# A pin that comes early can be delayed with balance buffers at its gate, while one that comes
# late costs hold buffers at the macro's inputs, so a late arrival counts ten times.
proc tnr_lead_cost {arrival target} {
  return [expr { $arrival > $target ? 10.0 * ($arrival - $target) : $target - $arrival }]
}

set candidates_per_macro 40
set steps_to_driver {0.0 0.2 0.4 0.6}
set means {}
foreach entry $::tnr_macro_clock_pins {
  lassign $entry iterm root_name gate_clock
  if { ![dict exists $means $root_name] } {
    dict set means $root_name [tnr_mean_arrival $root_name $scene_name]
  }
  set target [expr { [dict get $means $root_name] - $::env(TNR_MACRO_CLOCK_ADVANCE) }]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Tree nets with their drivers' place and arrival
  set nets {}
  foreach net [tnr_ungated_nets $root_name] {
    if { [string match *_feed_clock [$net getName]] || [string match macro_clock* [$net getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set port_box [[lindex [$net getBTerms] 0] getBBox]
      set dx [$port_box xMin]
      set dy [$port_box yMin]
      set net_arrival 0.0
    } else {
      lassign [[$driver getInst] getLocation] dx dy
      set net_arrival [tnr_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
        $scene_name $root_name]
      if { $net_arrival eq "" } {
        continue
      }
    }
    lappend nets [list [expr { abs($dx - $x) + abs($dy - $y) }] $net $dx $dy $net_arrival]
  }
  set nets [lsort -integer -index 0 $nets]

  # Buffer at the pin, on the nearest net
  set nearest_net [lindex $nets 0 1]
  set hung_input [expr { $gate_clock eq "" ? $iterm : $gate_clock }]
  $hung_input connect $nearest_net
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::env(TNR_MACRO_CLOCK_CELL) \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name macro_clock -net_name macro_clock]
  set buffer_inst [$block findInst [get_name $buffer]]
  set slew_pins [get_pins $pin_name]
  foreach buffer_iterm [$buffer_inst getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      set buffer_input $buffer_iterm
    }
    if { [$buffer_iterm isInputSignal] || [$buffer_iterm isOutputSignal] } {
      lappend slew_pins [get_pins "[get_name $buffer]/[[$buffer_iterm getMTerm] getName]"]
    }
  }
  set hung_insts [list $buffer_inst]
  if { $gate_clock eq "" } {
    set hung_input $buffer_input
  } else {
    set gate [$gate_clock getInst]
    lappend hung_insts $gate
    foreach gate_iterm [$gate getITerms] {
      if { [$gate_iterm isOutputSignal] || [$gate_iterm isInputSignal] && [$gate_iterm getNet] eq $nearest_net } {
        lappend slew_pins [get_pins "[$gate getName]/[[$gate_iterm getMTerm] getName]"]
      }
    }
  }
  lassign [$buffer_inst getLocation] pin_x pin_y
  foreach hung $hung_insts {
    $hung setLocation $pin_x $pin_y
  }
  estimate_parasitics -placement
  set chain_delay [expr { [tnr_arrival [get_pins $pin_name] $scene_name $root_name] - [lindex $nets 0 4] }]

  # Nets early enough for that delay, nearest first, and the nearest of all as a fallback
  set early {}
  foreach entry $nets {
    if { [lindex $entry 4] + $chain_delay <= $target } {
      lappend early $entry
    }
  }
  set ranked [concat [lrange $early 0 [expr { $candidates_per_macro - 1 }]] [lrange $nets 0 9]]

  # A gate far from an early net may take that net through a feed buffer of its own, placed
  # part of the way to the net's driver, while the gate and the macro's buffer stay at the
  # pin: the gate's clock pin then sees a short wire.
  set modes [list direct]
  if { $gate_clock ne "" } {
    set master [[ord::get_db] findMaster $::env(TNR_MACRO_CLOCK_CELL)]
    set feed [odb::dbInst_create $block $master "[$gate getName]_feed"]
    set feed_net [odb::dbNet_create $block "[$gate getName]_feed_clock"]
    $feed_net setSigType [$nearest_net getSigType]
    foreach feed_iterm [$feed getITerms] {
      if { [$feed_iterm isInputSignal] } {
        set feed_input $feed_iterm
      } elseif { [$feed_iterm isOutputSignal] } {
        $feed_iterm connect $feed_net
      }
    }
    $feed setLocation $pin_x $pin_y
    $feed setPlacementStatus PLACED
    lappend modes feed
  }

  set best ""
  set nearest ""
  foreach candidate $ranked {
    lassign $candidate distance net driver_x driver_y
    foreach mode $modes {
      $hung_input disconnect
      if { $mode eq "direct" } {
        if { $gate_clock ne "" } {
          $feed_input disconnect
        }
        $hung_input connect $net
        set moved $hung_insts
        set steps $steps_to_driver
        set pins $slew_pins
      } else {
        $hung_input connect $feed_net
        $feed_input disconnect
        $feed_input connect $net
        foreach hung $hung_insts {
          $hung setLocation $pin_x $pin_y
        }
        set moved [list $feed]
        set steps {0.3 0.5 0.7}
        set pins [concat $slew_pins [get_pins -of_objects [get_cells [$feed getName]]]]
      }
      foreach step $steps {
        set place [list [expr { round($pin_x + $step * ($driver_x - $pin_x)) }] \
          [expr { round($pin_y + $step * ($driver_y - $pin_y)) }]]
        foreach hung $moved {
          $hung setLocation {*}$place
        }
        estimate_parasitics -placement
        set arrival [tnr_arrival [get_pins $pin_name] $scene_name $root_name]
        if { $arrival eq "" } {
          break
        }
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if { $mode eq "direct" && $step == 0.0 && ($nearest eq "" || [tnr_lead_cost $arrival $target] < [tnr_lead_cost [lindex $nearest 0] $target]) } {
          set nearest [list $arrival $net $distance $place $slew $mode]
        }
        # A step towards the driver only makes the arrival later.
        if { $best ne "" && $arrival > $target && [tnr_lead_cost $arrival $target] >= [tnr_lead_cost [lindex $best 0] $target] } {
          break
        }
        if { $slew <= $::env(TNR_MACRO_CLOCK_SLEW) } {
          if { $best eq "" || [tnr_lead_cost $arrival $target] < [tnr_lead_cost [lindex $best 0] $target] } {
            set best [list $arrival $net $distance $place $slew $mode]
          }
          break
        }
      }
      if { $mode eq "feed" } {
        foreach hung $hung_insts {
          $hung setLocation $pin_x $pin_y
        }
      }
    }
  }
  if { $best eq "" } {
    utl::warn FLW 1012 "$pin_name: no tree net keeps the clock slew within $::env(TNR_MACRO_CLOCK_SLEW) ps"
    set best $nearest
  }
  lassign $best arrival net distance place slew mode
  $hung_input disconnect
  if { $mode eq "direct" } {
    $hung_input connect $net
    foreach hung $hung_insts {
      $hung setLocation {*}$place
    }
    if { $gate_clock ne "" } {
      $feed_input disconnect
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
    }
  } else {
    $hung_input connect $feed_net
    $feed_input disconnect
    $feed_input connect $net
    foreach hung $hung_insts {
      $hung setLocation $pin_x $pin_y
    }
    $feed setLocation {*}$place
  }

  # Balance buffers ahead of the gate bring an early pin to its target
  set delays 0
  if { $gate_clock ne "" } {
    estimate_parasitics -placement
    set arrival [tnr_arrival [get_pins $pin_name] $scene_name $root_name]
    set gate_pin [get_pins "[[$gate_clock getInst] getName]/[[$gate_clock getMTerm] getName]"]
    lassign [[$gate_clock getInst] getLocation] gate_x gate_y
    while { $arrival < $target - $::env(TNR_BALANCE_TOLERANCE) && $delays < 12 } {
      insert_buffer -load_pins $gate_pin -buffer_cell $::env(TNR_BALANCE_CELL) \
        -location [list [expr { $gate_x / 1000.0 }] [expr { $gate_y / 1000.0 }]] \
        -buffer_name macro_clock_delay -net_name macro_clock_delay
      incr delays
      estimate_parasitics -placement
      set arrival [tnr_arrival [get_pins $pin_name] $scene_name $root_name]
    }
  }
  utl::info FLW 1004 "$pin_name clocked from [$net getName] ([format %.1f [expr { $distance / 1000.0 }]] um):\
    arrival [format %.1f $arrival], target [format %.1f $target], slew [format %.1f $slew], $delays balance buffers,\
    [expr { $mode eq "feed" ? "feed buffer" : ($gate_clock eq "" ? "buffer" : "gate and buffer") }]\
    [format %.1f [expr { (abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)) / 1000.0 }]] um from the pin,\
    [llength $early] nets early enough for [format %.1f $chain_delay] ps"
}
estimate_parasitics -placement

# cfg_clk balance
# cfg_clk has a twentieth of core_clk's registers, so its tree is shallower. Paths between
# the two clocks are timed, so buffers at the cfg_clk port bring its registers to core_clk's
# mean arrival at the slow corner.
set core_mean [tnr_mean_arrival core_clk $scene_name]
set cfg_mean [tnr_mean_arrival cfg_clk $scene_name]
utl::info FLW 1006 "Mean arrival at $scene_name before balance: core_clk [format %.1f $core_mean],\
  cfg_clk [format %.1f $cfg_mean]"
set cfg_port [$block findBTerm cfg_clk]
set cfg_box [$cfg_port getBBox]
set delay_x [expr { ([$cfg_box xMin] + [$cfg_box xMax]) / 2000.0 }]
set delay_y [expr { [$cfg_box yMin] / 1000.0 - 3.0 }]
set delay_count 0
while { $core_mean - $cfg_mean > $::env(TNR_BALANCE_TOLERANCE) && $delay_count < 40 } {
  set root_net [get_name [get_nets -of_objects [get_ports cfg_clk]]]
  insert_buffer -net $root_net -buffer_cell $::env(TNR_BALANCE_CELL) \
    -location [list $delay_x $delay_y] -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  incr delay_count
  estimate_parasitics -placement
  set cfg_mean [tnr_mean_arrival cfg_clk $scene_name]
}
utl::info FLW 1007 "cfg_clk gets $delay_count delay buffers: mean arrival [format %.1f $cfg_mean]\
  against core_clk [format %.1f $core_mean]"

# Output ports driven straight from logic (the scan outputs, stitched after placement)
# get a buffer next to their pin, as every switching port needs one.
foreach port [get_ports -quiet [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set cell [lindex [get_lib_cells -quiet [[[$driver getInst] getMaster] getName]] 0]
  if { $cell ne "" && [get_property $cell is_buffer] } {
    continue
  }
  set port_box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell $::env(TNR_PORT_BUFFER_CELL) \
    -location [list [expr { [$port_box xMin] / 1000.0 }] [expr { [$port_box yMin] / 1000.0 - 1.0 }]] \
    -buffer_name port_buffer -net_name port_buffer
  utl::info FLW 1008 "[get_full_name $port] gets a port buffer"
}

# Constraints again, now with port budgets against the built tree
set ::clock_tree_built 1
source $::env(TNR_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(TNR_CLOCK_SLEW) -clock_path [all_clocks]
estimate_parasitics -placement

# Tree before repair
report_clock_latency

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree figures
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
