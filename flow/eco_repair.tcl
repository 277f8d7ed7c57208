# ECO repair with spare buffers and inverter pairs, on the ECO's own failing paths at one corner

set corner $::env(TNR_REPAIR_CORNER)
if { $corner eq "slow" } {
  set check setup
  set delay max
} elseif { $corner eq "fast" } {
  set check hold
  set delay min
} else {
  utl::error FLW 1130 "ECO repair: corner $corner is neither slow nor fast"
}
set label "repair $corner $check"

foreach lib $::env(TNR_REPAIR_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TNR_REPAIR_LEFS) {
  read_lef $lef
}
read_def $::env(TNR_REPAIR_DEF)
set block [ord::get_db_block]

# Extraction
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
extract_parasitics -ext_model_file $::env(TNR_REPAIR_RCX)
close [file tempfile spef [file join [file dirname $::env(TNR_REPAIR_OUT_NETS)] repair.spef]]
write_spef $spef

# Constraints
# The port budgets in the SDC are computed from clock arrivals, so the parasitics are read
# before it and again after it, as flow/report_paths.tcl does.
read_spef $spef
set ::clock_tree_built 1
source $::env(TNR_REPAIR_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
file delete $spef

# The ECO's cells and nets
set input [open $::env(TNR_REPAIR_CELLS)]
set cell_lines [split [string trim [read $input]] \n]
close $input
set eco_cells {}
set next 1
foreach line [lrange $cell_lines 1 end] {
  set spare [lindex $line 2]
  if { [$block findInst $spare] eq "NULL" } {
    utl::error FLW 1131 "ECO repair: cell $spare of $::env(TNR_REPAIR_CELLS) is not in the layout"
  }
  dict set eco_cells $spare 1
  if { [regexp {^repair_(\d+)$} [lindex $line 0] -> number] && $number >= $next } {
    set next [expr { $number + 1 }]
  }
}
set eco_nets {}
set input [open $::env(TNR_REPAIR_NETS)]
foreach name [split [string trim [read $input]] \n] {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 1132 "ECO repair: net $name of $::env(TNR_REPAIR_NETS) is not in the layout"
  }
  dict set eco_nets $name 1
}
close $input
if { [dict size $eco_cells] == 0 && [dict size $eco_nets] == 0 } {
  utl::error FLW 1133 "ECO repair: no ECO cell or net to time"
}

proc cell_pins {} {
  global eco_cells
  set pins {}
  foreach name [dict keys $eco_cells] {
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
  return $pins
}

proc net_objects {} {
  global eco_nets
  return [lmap name [dict keys $eco_nets] { get_nets $name }]
}

proc worst_slack {objects} {
  global delay
  set worst ""
  foreach path_end [find_timing_paths -through $objects -path_delay $delay -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Wires of the ECO's nets along a path, from its start: {driver load net}
proc eco_wires {path_end} {
  global eco_nets
  set pins [lreverse [[$path_end path] pins]]
  set wires {}
  for { set index 1 } { $index < [llength $pins] } { incr index } {
    set driver [sta::sta_to_db_pin [lindex $pins [expr { $index - 1 }]]]
    set load [sta::sta_to_db_pin [lindex $pins $index]]
    if { [sta::is_clock [lindex $pins $index]] || $driver eq "NULL" || $load eq "NULL" } {
      continue
    }
    set net [$load getNet]
    if { $net ne "NULL" && [$driver getNet] eq $net && [$driver isOutputSignal] \
        && [dict exists $eco_nets [$net getName]] } {
      lappend wires [list $driver $load $net]
    }
  }
  return $wires
}

# Worst path of every endpoint below zero, through the given objects or through any, as
# {endpoint slack wires}. The timer frees its paths at the next search, so they are read here.
proc failing_paths {{objects {}}} {
  global delay
  set through [expr { [llength $objects] ? [list -through $objects] : {} }]
  set paths {}
  foreach path_end [find_timing_paths {*}$through -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    if { [$path_end slack] < 0 } {
      set wires [expr { [llength $objects] ? [eco_wires $path_end] : {} }]
      set endpoint [get_full_name [[$path_end vertex] pin]]
      lappend paths [list $endpoint [sta::time_sta_ui [$path_end slack]] $wires]
    }
  }
  return $paths
}

proc format_slack {slack} {
  return [expr { $slack eq "" ? "none" : [format "%+.1f ps" $slack] }]
}

# Slack before any change
set cell_worst [worst_slack [cell_pins]]
set net_worst [worst_slack [net_objects]]
set failing [failing_paths [concat [cell_pins] [net_objects]]]
set failing_ends {}
foreach path $failing {
  dict set failing_ends [lindex $path 0] 1
}
set others 0
foreach path [failing_paths] {
  if { ![dict exists $failing_ends [lindex $path 0]] } {
    incr others
  }
}
set report [open $::env(TNR_REPAIR_REPORT) a]
proc note {line} {
  global label report
  puts "ECO $label: $line"
  puts $report "$label: $line"
}
set line "worst slack through the ECO's cells [format_slack $cell_worst], through its nets\
  [format_slack $net_worst], [llength $failing] paths below zero"
note [expr { [llength $failing] ? $line : "$line, nothing changed" }]
note "$others other endpoints below zero, left alone"

# Free spares: a buffer or inverter whose output drives nothing and whose input is on its
# island's tie net
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_center {term} {
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance {a b} {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set free_buffers {}
set free_inverters {}
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_\d+_\d+)_(buf|inv)\d+$} [$inst getName] -> island kind] } {
    continue
  }
  set input_net [[signal_iterm $inst 0] getNet]
  if { $input_net eq "NULL" || ![string match ${island}_low [$input_net getName]] \
      && ![string match ${island}_high [$input_net getName]] } {
    continue
  }
  set output_net [[signal_iterm $inst 1] getNet]
  if { $output_net ne "NULL" && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1 } {
    continue
  }
  if { $kind eq "buf" } {
    lappend free_buffers $inst
  } else {
    dict lappend free_inverters $island $inst
  }
}

# Nearest free buffer, or pair of inverters of one island, within reach of a point
# Farther spares are not used, since the detour would cost more than it gains.
set reach 40000
proc nearest_spares {point} {
  global free_buffers free_inverters reach
  set best {}
  set best_distance $reach
  foreach inst $free_buffers {
    set gap [distance $point [center $inst]]
    if { $gap <= $best_distance } {
      set best [list $inst]
      set best_distance $gap
    }
  }
  dict for {island insts} $free_inverters {
    if { [llength $insts] < 2 } {
      continue
    }
    set gap [distance $point [center [lindex $insts 0]]]
    if { $gap < $best_distance } {
      set best [lrange $insts 0 1]
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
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

# The spares go in a chain between the net and the loads, each driving a new net.
set repairs {}
proc insert_spares {spares net loads} {
  global block next eco_cells eco_nets free_buffers free_inverters repairs
  set elements {}
  foreach inst $spares {
    set element repair_$next
    lappend elements $element
    set name repair_net_$next
    incr next
    if { [$block findNet $name] ne "NULL" } {
      utl::error FLW 1134 "ECO repair: net $name is already in the layout"
    }
    reconnect [signal_iterm $inst 0] $net
    set net [odb::dbNet_create $block $name]
    reconnect [signal_iterm $inst 1] $net
    set kind [expr { [string match *_buf* [$inst getName]] ? "BUF" : "INV" }]
    lassign [center $inst] x y
    lappend repairs [format "%s %s %s %.2f %.2f" $element $kind [$inst getName] \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    dict set eco_cells [$inst getName] 1
    dict set eco_nets $name 1
    set free_buffers [lsearch -all -inline -not -exact $free_buffers $inst]
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> island
    if { [dict exists $free_inverters $island] } {
      set remaining [dict get $free_inverters $island]
      dict set free_inverters $island [lsearch -all -inline -not -exact $remaining $inst]
    }
  }
  foreach load $loads {
    reconnect $load $net
  }
  return $elements
}

# Repair rounds
# Hold: one more spare in front of the load pin of the last ECO net on each failing path, for
# up to six rounds. The new nets have no parasitics until they are routed, so the slack seen
# between rounds lacks the delay of their wires.
# Setup: one round, whose gain is known only after routing. The longest ECO wire of a failing
# path, if it reaches the split length (100 um unless TNR_REPAIR_SPLIT gives another in um),
# is split by a spare within a quarter of its length from its middle, which takes the loads
# that lie nearer to it than to the driver. Otherwise, where the path runs through a base net
# that the ECO extended to its own cells 10 um or more away, a spare near the driver, at most
# half as far as those cells, takes their pins off the net, so the base path no longer drives
# the ECO's wire.
set split_length 100000
if { [info exists ::env(TNR_REPAIR_SPLIT)] } {
  set split_length [expr { round(1000 * $::env(TNR_REPAIR_SPLIT)) }]
}
set branch_length 10000
set rounds [expr { $check eq "hold" ? 6 : 1 }]
set changes 0
set noted {}
proc note_once {key line} {
  global noted
  if { ![dict exists $noted $key] } {
    dict set noted $key 1
    note $line
  }
}

proc eco_loads {net load} {
  global eco_cells
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $load && [$iterm isInputSignal] && [dict exists $eco_cells [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

for { set round 1 } { $round <= $rounds && [llength $failing] } { incr round } {
  set points {}
  foreach path $failing {
    lassign $path endpoint slack wires
    if { [llength $wires] == 0 } {
      note_once $endpoint "$endpoint [format_slack $slack] has no ECO wire on its path, left alone"
      continue
    }
    if { $check eq "hold" } {
      lassign [lindex $wires end] driver load net
      if { ![dict exists $points [$load getName]] } {
        dict set points [$load getName] [list hold $driver $load $net [pin_center $load] $slack [list $load]]
      }
      continue
    }
    set choice {}
    set longest 0
    foreach wire $wires {
      lassign $wire driver load net
      lassign [pin_center $driver] x0 y0
      lassign [pin_center $load] x1 y1
      set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $length > $longest } {
        set longest $length
        if { $length >= $split_length } {
          set middle [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
          set choice [list split $driver $load $net $middle $slack {}]
        }
      }
    }
    if { [llength $choice] == 0 } {
      set farthest 0
      foreach wire $wires {
        lassign $wire driver load net
        if { [dict exists $eco_cells [[$load getInst] getName]] } {
          continue
        }
        set branch [eco_loads $net $load]
        foreach iterm $branch {
          set length [distance [pin_center $driver] [pin_center $iterm]]
          if { $length >= $branch_length && $length > $farthest } {
            set farthest $length
            set choice [list shield $driver $load $net [pin_center $driver] $slack $branch]
          }
        }
      }
    }
    if { [llength $choice] == 0 } {
      note_once $endpoint "$endpoint [format_slack $slack] has no ECO wire to split (longest\
        [format %.1f [expr { $longest / 1000.0 }]] um) and no ECO branch to take off, left alone"
      continue
    }
    set key [[lindex $choice 3] getName]
    if { ![dict exists $points $key] } {
      dict set points $key $choice
    }
  }

  set inserted 0
  dict for {key point} $points {
    lassign $point kind driver load net place slack loads
    lassign [nearest_spares $place] spares gap
    if { [llength $spares] == 0 } {
      note_once $key "net [$net getName] pin [$load getName] [format_slack $slack], no free spare within\
        [expr { $reach / 1000 }] um, left alone"
      continue
    }
    set spare_point [center [lindex $spares 0]]
    set driver_point [pin_center $driver]
    if { $kind eq "split" } {
      if { 4 * $gap > [distance $driver_point [pin_center $load]] } {
        note_once $key "net [$net getName] pin [$load getName] [format_slack $slack], no free spare near the\
          middle of its wire, left alone"
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { $iterm eq $load || [$iterm isInputSignal] \
            && [distance [pin_center $iterm] $spare_point] < [distance [pin_center $iterm] $driver_point] } {
          lappend loads $iterm
        }
      }
    } elseif { $kind eq "shield" } {
      set far 0
      foreach iterm $loads {
        set far [expr { max($far, [distance $driver_point [pin_center $iterm]]) }]
      }
      if { 2 * $gap > $far } {
        note_once $key "net [$net getName] pin [$load getName] [format_slack $slack], no free spare near its\
          driver, left alone"
        continue
      }
    }
    set net_name [$net getName]
    set elements [insert_spares $spares $net $loads]
    set origin [dict get {hold "the pin" split "the middle" shield "the driver"} $kind]
    set line [format "net %s pin %s spare %s (%s) %.1f um from %s, slack %s" $net_name [$load getName] \
      [join [lmap inst $spares { $inst getName }] +] [join $elements +] [expr { $gap / 1000.0 }] $origin \
      [format_slack $slack]]
    set pins [expr { [llength $loads] == 1 ? "pin" : "pins" }]
    if { $kind eq "split" } {
      append line ", splits the wire and takes [llength $loads] $pins"
    } elseif { $kind eq "shield" } {
      append line ", takes [llength $loads] ECO $pins off the net"
    }
    note $line
    incr inserted
    incr changes
  }
  if { $inserted == 0 } {
    break
  }
  set failing [failing_paths [concat [cell_pins] [net_objects]]]
}

# Outputs
set listing [open $::env(TNR_REPAIR_OUT_NETS) w]
set record [open $::env(TNR_REPAIR_OUT_CELLS) w]
puts $record [join $cell_lines \n]
if { $changes == 0 } {
  close $listing
  close $record
  file delete $::env(TNR_REPAIR_OUT_DEF)
  if { [llength $failing] } {
    note "nothing changed"
  }
} else {
  note "[llength $repairs] spares used, estimated worst slack after\
    [format_slack [worst_slack [concat [cell_pins] [net_objects]]]] with the new nets unrouted,\
    [llength $failing] paths still below zero"
  foreach repair $repairs {
    puts $record $repair
  }
  close $record

  # The DEF is written from a fresh copy of the input, given the same connections by name,
  # because the extraction has reordered every wire of the timed layout and its DEF would
  # differ from the input in every net.
  set copy [odb::dbDatabase_create]
  foreach lef $::env(TNR_REPAIR_LEFS) {
    odb::read_lef $copy $lef
  }
  set copy_block [[odb::read_def [$copy getTech] $::env(TNR_REPAIR_DEF)] getBlock]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set copy_net [$copy_block findNet $name]
    if { $copy_net eq "NULL" } {
      set copy_net [odb::dbNet_create $copy_block $name]
    }
    foreach iterm [$copy_net getITerms] {
      set twin [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      if { [$twin getNet] ne $net } {
        $iterm disconnect
      }
    }
    foreach iterm [$net getITerms] {
      set twin [[$copy_block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      if { [$twin getNet] ne $copy_net } {
        if { [$twin getNet] ne "NULL" } {
          $twin disconnect
        }
        $twin connect $copy_net
      }
    }
  }

  # The changed nets lose their wires, and those left without a pin are removed.
  set count 0
  foreach name [lsort [dict keys $touched]] {
    set net [$copy_block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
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
  note "$count nets to route"
  odb::write_def $copy_block $::env(TNR_REPAIR_OUT_DEF)
}
close $report
