# Scan chain stitching after the first global placement

set block [ord::get_db_block]

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_has_loads { net } {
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

# Input port behind a net
# The walk goes back through buffers and inverters, and through a clock gate to its
# clock input, so a flop behind a clock gate belongs to its root clock.
proc source_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set inputs [signal_inputs $inst]
      if { [llength $inputs] != 1 } {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Clock gate above a flop, or the clock port for a flop without one
# The tree builds one branch per clock gate, so the flops behind a gate see each other's
# clock with little skew, while two gates can be apart by most of the tree's skew.
proc clock_group { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst findITerm CLK] != "NULL" } {
      return [$inst getName]
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Pins fed by a net through buffers and inverters
proc fed_pins { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set outputs {}
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          lappend outputs [$other getNet]
        }
      }
      if { [llength [signal_inputs $inst]] == 1 && [llength $outputs] == 1 } {
        lappend nets [lindex $outputs 0]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Scan flops, their clocks and places
set core_flops {}
set cfg_flops {}
set stray {}
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  incr flop_count
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set clock_net [[$inst findITerm CLK] getNet]
  set flop [list $inst $x $y [clock_group $clock_net]]
  set clock [source_port $clock_net]
  if { $clock == "core_clk" } {
    lappend core_flops $flop
  } elseif { $clock == "cfg_clk" } {
    lappend cfg_flops $flop
  } else {
    lappend stray "[$inst getName] ('$clock')"
  }
  if { [source_port [[$inst findITerm SE] getNet]] != "scan_en" } {
    utl::error FLW 970 "SE of [$inst getName] is not driven from scan_en"
  }
}
if { [llength $stray] } {
  utl::error FLW 971 "[llength $stray] scan flops have no core_clk or cfg_clk root: [lrange $stray 0 9]"
}
foreach inst [$block getInsts] {
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    utl::error FLW 972 "Flop [$inst getName] has no scan input"
  }
}

# Scan ports
# The last chain holds the cfg_clk flops and the others share the core_clk flops.
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count != 16 || [$block findBTerm "scan_out\[[expr { $chain_count - 1 }]\]"] == "NULL" } {
  utl::error FLW 973 "Expected scan_in and scan_out ports 0 to 15, found $chain_count scan inputs"
}
set core_chains [expr { $chain_count - 1 }]

# First stages of the reset synchronizers
# They sample an asynchronous pin, so no chain may end on one and put it on scan_out.
set first_stages {}
foreach port {core_rst_n cfg_rst_n} {
  set found 0
  foreach pin [fed_pins [[$block findBTerm $port] getNet]] {
    set inst [$pin getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] == "D" } {
      lappend first_stages [$inst getName]
      incr found
    }
  }
  if { $found != 1 } {
    utl::error FLW 974 "Expected one synchronizer flop sampling $port, found $found"
  }
}
utl::info FLW 975 "Synchronizer first stages: $first_stages"

# Position along a Hilbert curve over a grid of 1024 by 1024 cells
proc hilbert_index { x y } {
  set index 0
  for { set size 512 } { $size > 0 } { set size [expr { $size / 2 }] } {
    set rx [expr { ($x & $size) > 0 }]
    set ry [expr { ($y & $size) > 0 }]
    incr index [expr { $size * $size * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { 1023 - $x }]
        set y [expr { 1023 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc flop_distance { first second } {
  return [expr { abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2]) }]
}

# Flops of one clock group along a Hilbert curve over the group's box
# The curve keeps neighbours close in both directions, so the chain leaves each leaf
# cluster of the coming tree only a few times.
proc curve_order { flops } {
  set x_min [lindex [lsort -integer -index 1 $flops] 0 1]
  set y_min [lindex [lsort -integer -index 2 $flops] 0 2]
  set span 1
  foreach flop $flops {
    set span [expr { max($span, [lindex $flop 1] - $x_min, [lindex $flop 2] - $y_min) }]
  }
  set keyed {}
  foreach flop $flops {
    set x [expr { ([lindex $flop 1] - $x_min) * 1023 / $span }]
    set y [expr { ([lindex $flop 2] - $y_min) * 1023 / $span }]
    lappend keyed [list [hilbert_index $x $y] $flop]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Shorter flop-to-flop wire
# A stretch of the order is reversed wherever that shortens the two hops at its ends,
# looking up to 60 flops ahead, as the curve alone leaves many detours.
proc untangle { flops } {
  set count [llength $flops]
  for { set pass 0 } { $pass < 5 } { incr pass } {
    set changed 0
    for { set i 0 } { $i < $count - 3 } { incr i } {
      set first [lindex $flops $i]
      set second [lindex $flops $i+1]
      set last [expr { min($count - 1, $i + 60) }]
      for { set j [expr { $i + 2 }] } { $j < $last } { incr j } {
        set third [lindex $flops $j]
        set fourth [lindex $flops $j+1]
        set now [expr { [flop_distance $first $second] + [flop_distance $third $fourth] }]
        if { [flop_distance $first $third] + [flop_distance $second $fourth] < $now } {
          set flops [lreplace $flops $i+1 $j {*}[lreverse [lrange $flops $i+1 $j]]]
          set second $third
          set changed 1
        }
      }
    }
    if { !$changed } {
      break
    }
  }
  return $flops
}

# Shift order of a set of flops
# Neighbours on different clock gates miss hold at the fast corner, since their skew is
# larger than a short QN to SI hop. So each clock group stays together, and the groups
# follow one another from west to east by their mean x. A group runs backwards when its
# far end lies nearer the flop before it.
proc group_order { flops } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {group members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend keyed [list [expr { $sum / [llength $members] }] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set members [untangle [curve_order [lindex $entry 1]]]
    if { [llength $order] } {
      set previous [lindex $order end]
      if { [flop_distance $previous [lindex $members end]] < [flop_distance $previous [lindex $members 0]] } {
        set members [lreverse $members]
      }
    }
    lappend order {*}$members
  }
  return $order
}

# Chains 0 to 14 cut the core_clk flops in that order into pieces of equal count, so
# they lie from west to east in the order of their pins. The cfg_clk flops form the
# last chain.
set core_order [group_order $core_flops]
set base [expr { [llength $core_order] / $core_chains }]
set extra [expr { [llength $core_order] % $core_chains }]
set chains {}
set start 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set length [expr { $base + ($chain < $extra ? 1 : 0) }]
  lappend chains [lrange $core_order $start [expr { $start + $length - 1 }]]
  incr start $length
}
lappend chains [group_order $cfg_flops]

# Chain ends
# The last flop drives scan_out, so it must not be a synchronizer first stage and its QN
# must not already drive a port. The nearest flop before it that is neither moves to
# the end.
proc fit_for_end { flop first_stages } {
  set inst [lindex $flop 0]
  if { [lsearch -exact $first_stages [$inst getName]] >= 0 } {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr { $net == "NULL" || [llength [$net getBTerms]] == 0 }]
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set fit [expr { [llength $order] - 1 }]
  while { $fit >= 0 && ![fit_for_end [lindex $order $fit] $first_stages] } {
    incr fit -1
  }
  if { $fit < 0 } {
    utl::error FLW 982 "Chain $chain has no flop that can drive scan_out\[$chain\]"
  }
  if { $fit != [llength $order] - 1 } {
    set moved [lindex $order $fit]
    utl::info FLW 976 "Chain $chain: [[lindex $order end 0] getName] moves off the end for [[lindex $moved 0] getName]"
    set order [concat [lreplace $order $fit $fit] [list $moved]]
  }
  lset chains $chain $order
}

# Hops between clock groups and flop-to-flop wire
set crossings 0
set wire 0
foreach order $chains {
  foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
    if { [lindex $first 3] != [lindex $second 3] } {
      incr crossings
    }
    incr wire [flop_distance $first $second]
  }
}
set group_count [llength [lsort -unique [lmap flop [concat $core_flops $cfg_flops] { lindex $flop 3 }]]]
utl::info FLW 983 [format "%d clock groups, %d hops between groups, %.0f um of flop-to-flop wire" \
  $group_count $crossings [expr { $wire / 1000.0 }]]

# Connection
# SDFH has only QN, so each stage inverts the shifted bit.
proc output_net { inst name } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $qn connect $net
  }
  return $net
}

proc connect_pin { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    connect_pin [$inst findITerm SI] $previous
    set previous [output_net $inst "scan_chain${chain}_$position"]
    incr position
  }

  # scan_out takes the place of the constant that the netlist drives, behind any port
  # buffers, and the tie cell goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set sink $scan_out
  set net [$scan_out getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      break
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      utl::error FLW 977 "scan_out\[$chain\] is driven by logic ($master [$inst getName])"
    }
    set sink [lindex $inputs 0]
    set net [$sink getNet]
  }
  if { $net != "NULL" } {
    $sink disconnect
  }
  $sink connect $previous
  if { $net != "NULL" && ![net_has_loads $net] } {
    set driver [net_driver $net]
    if { $driver != "NULL" } {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Every scan input driven
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    utl::error FLW 978 "SI of [$inst getName] is open"
  }
}

# Chain report
set report_file $::env(RESULTS_DIR)/scan_chains.txt
set report [open $report_file w]
puts $report "# chain index clock length scan_in scan_out first last"
set stitched 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set clock [expr { $chain < $core_chains ? "core_clk" : "cfg_clk" }]
  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  puts $report "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\] $first $last"
  utl::info FLW 979 [format "Chain %2d %-8s %5d flops, %s to %s" $chain $clock [llength $order] $first $last]
  incr stitched [llength $order]
}
puts $report "# flop chain position instance"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set position 0
  foreach flop [lindex $chains $chain] {
    puts $report "flop $chain $position [[lindex $flop 0] getName]"
    incr position
  }
}
close $report
if { $stitched != $flop_count } {
  utl::error FLW 980 "$stitched of $flop_count scan flops are on a chain"
}
utl::info FLW 981 "Scan chains: $stitched flops on $chain_count chains, report in $report_file"

# Stitched netlist for the shift simulation
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_3_place_gp.v
