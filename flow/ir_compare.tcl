# Static drop of the final layout under the flow's settings and sign-off's, one factor at a time

set corner $::env(IR_CORNER)
set supply $::env(IR_SUPPLY)
file mkdir $::env(IR_OUT)

# Layout and one corner
define_corners $corner
foreach lib $::env(IR_LIBS) {
  read_liberty -corner $corner $lib
}
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
if { [file extension $::env(IR_LAYOUT)] eq ".odb" } {
  read_db $::env(IR_LAYOUT)
} else {
  read_def $::env(IR_LAYOUT)
}
read_spef $::env(IR_SPEF)
set ::clock_tree_built 1
source $::env(IR_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set nets {VDD VSS}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Supply pins as the flow left them
set pin_boxes {}
set top_level 0
foreach name $nets {
  set boxes {}
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr { max($top_level, [$layer getRoutingLevel]) }]
      }
    }
  }
  dict set pin_boxes $name $boxes
}
set top_layer [$tech findRoutingLayer $top_level]

# The solver feeds a net at every shape of its pins. For "top" only the pin shapes on the
# highest layer stay pins, as sign-off has it. The shapes left out lie on the net's own straps,
# so the grid keeps them as wires.
proc feed {mode} {
  global block nets pin_boxes top_layer
  foreach name $nets {
    set bterm [lindex [[$block findNet $name] getBTerms] 0]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box [dict get $pin_boxes $name] {
      lassign $box layer x0 y0 x1 y1
      if { $mode eq "pins" || $layer eq $top_layer } {
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      }
    }
    $bpin setPlacementStatus FIRM
  }
}

# Every pin shape must lie on a strap of its net, or dropping it would cut the grid
foreach name $nets {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box [dict get $pin_boxes $name] {
    lassign $box layer x0 y0 x1 y1
    set covered 0
    foreach strap $straps {
      lassign $strap strap_layer sx0 sy0 sx1 sy1
      if { $strap_layer eq $layer && $sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1 } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      puts "Error: a pin shape of $name on [$layer getName] at ($x0 $y0) lies on no strap"
      exit 1
    }
  }
}

# Layer resistance: the flow's values, or M8 and M9 at sign-off's sheet resistance
proc resistance {mode} {
  global tech
  foreach script $::env(IR_RC_SCRIPTS) {
    source $script
  }
  if { $mode eq "signoff" } {
    foreach name {M8 M9} {
      set width [expr { double([[$tech findLayer $name] getWidth]) / [$tech getDbUnitsPerMicron] }]
      # ohm per square over the minimum width gives kohm per micron
      set_layer_rc -layer $name -resistance [expr { $::env(IR_TOP_SHEET) / $width / 1000.0 }]
    }
  }
}

# Macro power: Liberty's alone, or with the specification's share on top. The solver adds a
# power given to an instance to the power that it computes from Liberty, so only the share is given.
set macros [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? $inst : [continue] }
}]

proc macro_power {mode} {
  global corner macros
  set share [expr { $mode eq "spec" ? $::env(IR_MACRO_MW) * 1e-3 : 0.0 }]
  foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power $share -corner $corner
  }
  return [expr { $share * [llength $macros] }]
}

proc total_power {} {
  global corner
  with_output_to_variable text [list report_power -corner $corner -digits 6]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts
  return $watts
}

# Worst node of a net from its voltage file: lowest on VDD, highest on VSS
proc worst {name file} {
  global supply macros block
  set channel [open $file]
  gets $channel
  set found {0 0 0}
  while { [gets $channel line] >= 0 } {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr { $name eq "VDD" ? $supply - $volts : $volts }]
    if { $drop > [lindex $found 0] } {
      set found [list $drop $x $y]
    }
  }
  close $channel
  lassign $found drop x y

  # Name a macro within 5 um of the spot
  set place [format "%.0f,%.0f" $x $y]
  set units [$block getDbUnitsPerMicron]
  set margin [expr { 5 * $units }]
  foreach macro $macros {
    set box [$macro getBBox]
    if { $x * $units >= [$box xMin] - $margin && $x * $units <= [$box xMax] + $margin &&
         $y * $units >= [$box yMin] - $margin && $y * $units <= [$box yMax] + $margin } {
      append place " [lindex [split [$macro getName] .] end-1]"
    }
  }
  return [list [expr { 100.0 * $drop / $supply }] $place]
}

# Settings: feed, M8 and M9, macros, activity. The default activity goes first, because the
# workload's, once read, can't be taken back.
set rows {
  flow           pins flow    liberty default
  flow+top_feed  top  flow    liberty default
  flow+top_rc    pins signoff liberty default
  flow+macros    pins flow    spec    default
  flow+workload  pins flow    liberty workload
  signoff        top  signoff spec    workload
  signoff-pins   pins signoff spec    workload
  signoff-rc     top  flow    spec    workload
  signoff-macros top  signoff liberty workload
}

set table {}
set activity default
foreach {label feed rc macro needed} $rows {
  if { $needed ne $activity } {
    # The activity file fills an array in the namespace so, then annotates every pin.
    namespace eval ::so {}
    source $::env(IR_ACTIVITY)
    set activity $needed
  }
  feed $feed
  resistance $rc
  set added [macro_power $macro]
  set power [expr { [total_power] + $added }]
  set result [list $label $feed $rc $macro $activity [format %.1f [expr { $power * 1e3 }]]]
  foreach name $nets {
    set file $::env(IR_OUT)/$corner-$label-$name.csv
    analyze_power_grid -net $name -corner $corner -voltage_file $file
    lassign [worst $name $file] percent place
    lappend result [format %.2f $percent] $place
  }
  lappend table $result
  puts "row $result"
}

# Table
set format "%-15s %-5s %-8s %-8s %-9s %8s %7s %-22s %7s %-22s"
puts ""
puts "Static drop at $corner, $supply V"
puts [format $format setting feed M8/M9 macros activity power_mw VDD_pct where VSS_pct where]
foreach result $table {
  puts [format $format {*}$result]
}
