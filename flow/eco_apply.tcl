# ECO 1, netlist part: the logic patch is mapped onto free spare cells of the base's final
# layout. Nothing is placed, added or resized: spare inputs leave their tie nets for the
# patch's signals, and the nets whose pins changed lose their wires. The result is written
# as DEF with those nets unrouted, and their names are listed for the router.

set platform $::env(PLATFORM_DIR)
foreach lef $::env(TNR_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(TNR_ECO_BASE_DEF)
set block [ord::get_db_block]

# The patch as one Tcl dict, written from its JSON by flow/json_to_tcl.py
set input [open $::env(TNR_ECO_PATCH)]
set patch [lindex [read $input] 0]
close $input

# Spare kinds and their masters
set kind_master {
  NAND2 NAND2xp5_ASAP7_75t_L
  NOR2 NOR2xp33_ASAP7_75t_L
  INV INVx1_ASAP7_75t_L
  BUF BUFx2_ASAP7_75t_L
  AOI21 AOI21xp5_ASAP7_75t_L
  OAI21 OAI21xp5_ASAP7_75t_L
  XOR2 XOR2xp5_ASAP7_75t_L
  TIEHI TIEHIx1_ASAP7_75t_L
  TIELO TIELOx1_ASAP7_75t_L
  FLOP SDFHx1_ASAP7_75t_L
}
set master_kind {}
dict for {kind master} $kind_master {
  dict set master_kind $master $kind
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_has_loads {net} {
  if { [llength [$net getBTerms]] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Clock port behind a clock pin, through the tree's buffers and inverters
proc clock_port {net} {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc tied_low {net} {
  if { $net eq "NULL" } {
    return 0
  }
  set driver [net_driver $net]
  return [expr { $driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "TIELOx1_ASAP7_75t_L" }]
}

# Free spares by kind
# A combinational spare is free while its output drives nothing, a flop while its D is tied.
set free {}
set spare_count 0
foreach inst [$block getInsts] {
  if { ![string match $::env(TNR_ECO_SPARE_PATTERN) [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![dict exists $master_kind $master] } {
    continue
  }
  incr spare_count
  set kind [dict get $master_kind $master]
  if { $kind eq "FLOP" } {
    if { ![tied_low [[$inst findITerm D] getNet]] } {
      continue
    }
    set kind "FLOP:[clock_port [[$inst findITerm CLK] getNet]]"
  } elseif { $kind ni {TIEHI TIELO} } {
    set net [[output_iterm $inst] getNet]
    if { $net ne "NULL" && [net_has_loads $net] } {
      continue
    }
  }
  dict lappend free $kind $inst
}
puts "ECO: $spare_count spare cells, free by kind:"
foreach kind [lsort [dict keys $free]] {
  puts [format "  %-14s %d" $kind [llength [dict get $free $kind]]]
}

# The spares and their tie nets carry dont_touch, which keeps the flow's repairs off them
# and would refuse these edits too. The DEF written here keeps no such flag.
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}

# Nets whose pins change, for the router
set touched {}
proc touch {net} {
  global touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] 1
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Fixed points of the patch: drivers of base nets and the pins that it rewires
proc signal_point {signal} {
  global block
  if { [dict exists $signal net] } {
    set net [$block findNet [dict get $signal net]]
    if { $net eq "NULL" } {
      utl::error FLW 1101 "ECO: base net [dict get $signal net] is not in the layout"
    }
    set driver [net_driver $net]
    if { $driver ne "NULL" } {
      return [center [$driver getInst]]
    }
    set bterm [lindex [$net getBTerms] 0]
    if { $bterm ne "" } {
      set box [$bterm getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return ""
}

# Every element's neighbours: fixed points and other elements
set elements {}
set neighbours {}
set fixed {}
foreach gate [dict get $patch gates] {
  set id [dict get $gate id]
  dict set elements $id [list kind [dict get $gate kind] pins [dict get $gate pins]]
}
foreach flop [dict get $patch flops] {
  set id [dict get $flop id]
  dict set elements $id [list kind "FLOP:[dict get $flop clock]" pins [list D [dict get $flop D]]]
}
proc link {a b} {
  global neighbours
  dict lappend neighbours $a $b
  dict lappend neighbours $b $a
}
dict for {id element} $elements {
  dict set fixed $id {}
  dict for {pin signal} [dict get $element pins] {
    foreach key {gate flop_qn} {
      if { [dict exists $signal $key] } {
        link $id [dict get $signal $key]
      }
    }
    set point [signal_point $signal]
    if { $point ne "" } {
      dict lappend fixed $id $point
    }
  }
}
foreach rewire [dict get $patch rewires] {
  set inst [$block findInst [dict get $rewire inst]]
  if { $inst eq "NULL" } {
    utl::error FLW 1102 "ECO: instance [dict get $rewire inst] is not in the layout"
  }
  set signal [dict get $rewire signal]
  foreach key {gate flop_qn} {
    if { [dict exists $signal $key] } {
      dict lappend fixed [dict get $signal $key] [center $inst]
    }
  }
}

# Target of each element: the mean of its fixed points, spread along its links
set target {}
dict for {id points} $fixed {
  if { [llength $points] } {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    dict set target $id [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
  }
}
for { set round 0 } { $round < 8 } { incr round } {
  dict for {id element} $elements {
    set points {}
    if { [dict exists $target $id] } {
      lappend points [dict get $target $id]
    }
    if { [dict exists $neighbours $id] } {
      foreach other [dict get $neighbours $id] {
        if { [dict exists $target $other] } {
          lappend points [dict get $target $other]
        }
      }
    }
    if { [llength $points] && [llength [dict get $fixed $id]] == 0 } {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr { $x + [lindex $point 0] }]
        set y [expr { $y + [lindex $point 1] }]
      }
      dict set target $id [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
    }
  }
}

# Nearest free spare of each element's kind, scarce kinds first
set order {}
dict for {id element} $elements {
  set kind [dict get $element kind]
  set supply [expr { [dict exists $free $kind] ? [llength [dict get $free $kind]] : 0 }]
  lappend order [list $supply $id]
}
set chosen {}
foreach item [lsort -integer -index 0 $order] {
  set id [lindex $item 1]
  set kind [dict get $elements $id kind]
  if { ![dict exists $target $id] } {
    utl::error FLW 1103 "ECO: $id has no connection to the layout"
  }
  lassign [dict get $target $id] x y
  set best ""
  set best_distance 0
  set candidates [expr { [dict exists $free $kind] ? [dict get $free $kind] : {} }]
  foreach inst $candidates {
    lassign [center $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 1104 "ECO: no free spare of kind $kind for $id"
  }
  dict set free $kind [lsearch -all -inline -not -exact $candidates $best]
  dict set chosen $id $best
  puts [format "ECO: %-10s %-6s -> %-28s %.1f um from its target" $id $kind [$best getName] \
    [expr { $best_distance / 1000.0 }]]
}

# Constants come from the tie cell of the spare island nearest to the pin.
proc constant_net {value near} {
  global free block
  set kind [expr { $value ? "TIEHI" : "TIELO" }]
  lassign [center $near] x y
  set best ""
  foreach inst [dict get $free $kind] {
    lassign [center $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set output [output_iterm $best]
  if { [$output getNet] eq "NULL" } {
    set net [odb::dbNet_create $block "eco_tie_[$best getName]"]
    $output connect $net
    touch $net
  }
  return [$output getNet]
}

# Nets of the patch: one new net for each gate's output, the spare flop's own QN net
set gate_nets {}
dict for {id element} $elements {
  set inst [dict get $chosen $id]
  if { [string match FLOP:* [dict get $element kind]] } {
    dict set gate_nets $id [[$inst findITerm QN] getNet]
  } else {
    set output [output_iterm $inst]
    set net [odb::dbNet_create $block "eco_net_$id"]
    if { [$output getNet] ne "NULL" } {
      touch [$output getNet]
      $output disconnect
    }
    $output connect $net
    touch $net
    dict set gate_nets $id $net
  }
}

proc signal_net {signal near} {
  global block gate_nets
  if { [dict exists $signal net] } {
    return [$block findNet [dict get $signal net]]
  }
  if { [dict exists $signal gate] } {
    return [dict get $gate_nets [dict get $signal gate]]
  }
  if { [dict exists $signal flop_qn] } {
    return [dict get $gate_nets [dict get $signal flop_qn]]
  }
  return [constant_net [dict get $signal const] $near]
}

# Inputs of the chosen spares, then the rewired pins
dict for {id element} $elements {
  set inst [dict get $chosen $id]
  dict for {pin signal} [dict get $element pins] {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 1105 "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    reconnect $iterm [signal_net $signal $inst]
  }
}
foreach rewire [dict get $patch rewires] {
  set inst [$block findInst [dict get $rewire inst]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  reconnect $iterm [signal_net [dict get $rewire signal] $inst]
}

# Nets left without a pin of their own are removed; the others lose their wires.
set listing [open $::env(TNR_ECO_NETS) w]
set count 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    puts "ECO: net $name has no pins left and is removed"
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $listing $name
  incr count
}
close $listing
puts "ECO: [dict size $elements] spare cells used, $count nets to route"

# Record of the change, cell by cell
set record [open $::env(TNR_ECO_CELLS) w]
puts $record "element kind spare x_um y_um"
dict for {id inst} $chosen {
  lassign [center $inst] x y
  puts $record [format "%s %s %s %.2f %.2f" $id [dict get $elements $id kind] [$inst getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $record

write_def $::env(TNR_ECO_PATCHED_DEF)
