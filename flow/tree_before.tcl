# Clock tree set-up: wire model, slew aim, macro clock pins and clock gate split

# The tree is routed on M5 and above, whose resistance is well under the platform's
# blended clock wire value, so the tree builder sizes by M5.
set_wire_rc -clock -layer M5

# Slow-corner aim that keeps the typical clock slew under the sign-off limit of 60 ps
set_max_transition $::env(TNR_CLOCK_SLEW) -clock_path [all_clocks]

# Macro clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well before the
# registers. They are taken off the clock now and hung on the register tree afterwards. A
# macro behind its own clock gate stays on the gate, and the gate's clock pin is taken off
# instead, so the tree never sees the gate and the macro keeps its early clock.
proc tnr_is_clock_gate {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [get_property $cell is_clock_gate] }]
}

set ::tnr_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set names [lmap port [get_lib_pins -of_objects [get_lib_cells [$master getName]] -filter "is_clock==1"] {
    get_name $port
  }]
  foreach name [lsort -unique $names] {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set gate_clock ""
    if { $driver ne "NULL" && [tnr_is_clock_gate [$driver getInst]] } {
      set gate [$driver getInst]
      foreach port [get_lib_pins -of_objects [get_lib_cells [[$gate getMaster] getName]] -filter "is_clock==1"] {
        set gate_clock [$gate findITerm [get_name $port]]
      }
      if { $gate_clock eq "" } {
        utl::error FLW 1013 "Clock gate [$gate getName] of [$inst getName] has no clock pin"
      }
      set net [$gate_clock getNet]
      lappend ::tnr_macro_clock_pins [list $iterm [$net getName] $gate_clock]
      $gate_clock disconnect
      utl::info FLW 1014 "Clock pin [$gate getName]/[[$gate_clock getMTerm] getName] of [$inst getName]'s gate\
        taken off [$net getName]"
      continue
    }
    lappend ::tnr_macro_clock_pins [list $iterm [$net getName] ""]
    $iterm disconnect
    utl::info FLW 1001 "Clock pin [$inst getName]/$name taken off [$net getName]"
  }
}
if { [llength $::tnr_macro_clock_pins] == 0 } {
  utl::error FLW 1002 "No macro clock pin found"
}

# Clock gate split
# The tree builder takes a clock gate as one sink and taps a gate with a wide subtree high
# in the tree, so its registers share only the first levels with their neighbours' and pay
# the derate on the rest. A gate with more than TNR_GATE_SPLIT registers gets copies, and
# its registers are parted by location among them. Each copy has the original's master and
# its CLK, ENA and SE nets, so the copies are one gate to scan and to the equivalence check.
proc tnr_part_sinks {sinks parts} {
  if { $parts == 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set low_parts [expr { $parts / 2 }]
  set cut [expr { [llength $sinks] * $low_parts / $parts }]
  return [concat [tnr_part_sinks [lrange $sorted 0 [expr { $cut - 1 }]] $low_parts] \
    [tnr_part_sinks [lrange $sorted $cut end] [expr { $parts - $low_parts }]]]
}

# Nearest site of a row to a point, as {x y orient}
proc tnr_site_near {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set row_x [expr { [$box xMin] + ($row_x - [$box xMin]) / $site_width * $site_width }]
    set distance [expr { abs($row_x - $x) + abs([$box yMin] - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

set gate_limit [expr { [info exists ::env(TNR_GATE_SPLIT)] ? $::env(TNR_GATE_SPLIT) : "" }]
if { $gate_limit ne "" } {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if { $cell ne "" && [get_property $cell is_clock_gate] } {
      lappend gates $inst
    }
  }
  set copy_count 0
  foreach gate $gates {
    set inputs {}
    set output ""
    foreach iterm [$gate getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      } elseif { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
      }
    }
    set gated_net [$output getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    set parts [expr { ([llength $sinks] + $gate_limit - 1) / $gate_limit }]
    if { $parts < 2 } {
      continue
    }

    # The original keeps the part nearest to it
    set groups {}
    lassign [$gate getLocation] gate_x gate_y
    foreach group [tnr_part_sinks $sinks $parts] {
      set x [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
      lappend groups [list [expr { abs($x - $gate_x) + abs($y - $gate_y) }] $x $y $group]
    }
    set groups [lsort -integer -index 0 $groups]

    set name [$gate getName]
    set master [$gate getMaster]
    set index 0
    foreach entry $groups {
      lassign $entry distance x y group
      if { $index == 0 } {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "${name}_part$index"]
        foreach input $inputs {
          [$inst findITerm [lindex $input 0]] connect [lindex $input 1]
        }
        set net [odb::dbNet_create $block "${name}_part${index}_clock"]
        $net setSigType [$gated_net getSigType]
        [$inst findITerm [[$output getMTerm] getName]] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copy_count
      }
      lassign [tnr_site_near [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }] \
        [$master getWidth]] site_x site_y orient
      $inst setOrient $orient
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus PLACED
      incr index
    }
    utl::info FLW 1003 "$name: [llength $sinks] registers parted among $parts gates"
  }
  utl::info FLW 1009 "Clock gates of more than $gate_limit registers split, $copy_count copies added"
}
