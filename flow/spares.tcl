# Spare cell islands, placed after global placement and before the scan chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach name [concat $::env(TNR_SPARE_TIE_LOW) $::env(TNR_SPARE_TIE_HIGH) $::env(TNR_SPARE_FLOP) \
    [lmap {kind master count} $::env(TNR_SPARE_CELLS) { set master }]] {
  if { [$db findMaster $name] == "NULL" } {
    utl::error FLW 1040 "No master $name for the spare cells"
  }
}

# Standard-cell areas
# Rows of the same extent that touch are merged into one rectangle. Rows stop at the macro
# halos, so no area reaches over a macro.
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set areas {}
dict for {span ranges} $spans {
  lassign $span x_min x_max
  set bottom ""
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range y_min y_max
    if { $bottom ne "" && $y_min == $top } {
      set top $y_max
      continue
    }
    if { $bottom ne "" } {
      lappend areas [list $x_min $bottom $x_max $top]
    }
    set bottom $y_min
    set top $y_max
  }
  lappend areas [list $x_min $bottom $x_max $top]
}

# Island grid
# Each area is cut into equal tiles of at most TNR_SPARE_PITCH on a side, with an island at
# the middle of each, so no cell of the area is further than half a tile's diagonal from one.
set pitch [expr { $::env(TNR_SPARE_PITCH) * $dbu }]
set points {}
foreach area $areas {
  lassign $area x_min y_min x_max y_max
  set columns [expr { int(ceil(double($x_max - $x_min) / $pitch)) }]
  set rows [expr { int(ceil(double($y_max - $y_min) / $pitch)) }]
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      lappend points [list [expr { $x_min + ($x_max - $x_min) * (2 * $column + 1) / (2 * $columns) }] \
        [expr { $y_min + ($y_max - $y_min) * (2 * $row + 1) / (2 * $rows) }]]
    }
  }
}

# Out of the pin bands
# An island's cells stand in rows 3 um wide around its point. An island within reach of a
# placement blockage moves east or west, whichever is nearer, until its cells keep 0.5 um
# from the blockage, so that legalization leaves them out of it. More would leave the
# cells in the band more than 14 um from an island.
set island_width [expr { 3 * $dbu }]
set clearance [expr { $island_width / 2 + $dbu / 2 }]
set moved 0
set points [lmap point $points {
  lassign $point x y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set west [expr { [$box xMin] - $clearance }]
    set east [expr { [$box xMax] + $clearance }]
    if { $x > $west && $x < $east && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance } {
      set x [expr { $x - $west < $east - $x ? $west : $east }]
      incr moved
    }
  }
  list $x $y
}]

# Register file
# Islands within TNR_SPARE_CFG_REACH of the box around these registers get a cfg_clk flop.
set file_box ""
foreach inst [$block getInsts] {
  if { [string match $::env(TNR_SPARE_CFG_REGISTERS) [$inst getName]]
      && [$inst findITerm CLK] ne "NULL" } {
    set box [$inst getBBox]
    if { $file_box eq "" } {
      set file_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $file_box x1 y1 x2 y2
      set file_box [list [expr { min($x1, [$box xMin]) }] [expr { min($y1, [$box yMin]) }] \
        [expr { max($x2, [$box xMax]) }] [expr { max($y2, [$box yMax]) }]]
    }
  }
}
if { $file_box eq "" } {
  utl::error FLW 1041 "No register matches $::env(TNR_SPARE_CFG_REGISTERS)"
}
set cfg_reach [expr { $::env(TNR_SPARE_CFG_REACH) * $dbu }]

# Nets shared with the design
# SE goes on the net that the design's scan flops use, behind any port buffer.
set clock_nets [dict create]
foreach clock {core_clk cfg_clk} {
  set port [$block findBTerm $clock]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 1042 "No $clock port net for the spare flops"
  }
  dict set clock_nets $clock [$port getNet]
}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TNR_SPARE_FLOP) && [[$inst findITerm SE] getNet] ne "NULL" } {
    dict incr enable_nets [[[$inst findITerm SE] getNet] getName]
  }
}
if { [dict size $enable_nets] == 0 } {
  utl::error FLW 1043 "No $::env(TNR_SPARE_FLOP) with SE connected, so no scan enable for the spare flops"
}
set enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_nets] 0]]

set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$first_row yMax] - [$first_row yMin] }]

# Position of the next cell of an island: rows of about 3 um from the island's point
# upwards, site-aligned. The legalizer later removes overlaps with the design's cells.
proc tnr_spare_place { inst x y } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax] } {
      set site [[$row getSite] getWidth]
      set width [[$inst getMaster] getWidth]
      set x [expr { min($x, [$box xMax] - $width) }]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr { [$box xMin] + ($x - [$box xMin]) / $site * $site }] [$box yMin]
      $inst setPlacementStatus PLACED
      return 1
    }
  }
  return 0
}

# Islands
set island_file [open $::env(RESULTS_DIR)/spare_islands.txt w]
puts $island_file "# island x_um y_um cells flops_on_cfg_clk"
set masters [dict create]
set cfg_islands 0
lassign $file_box x1 y1 x2 y2
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
  lassign $point x y
  set island [format "spare_%d_%d" [expr { $x / $dbu }] [expr { $y / $dbu }]]
  if { [$block findInst ${island}_tielo0] ne "NULL" } {
    utl::error FLW 1044 "Two islands share the name $island"
  }

  # Tie cells and their nets
  set low [odb::dbNet_create $block ${island}_low]
  set high [odb::dbNet_create $block ${island}_high]
  set cells {}
  set tie_low [odb::dbInst_create $block [$db findMaster $::env(TNR_SPARE_TIE_LOW)] ${island}_tielo0]
  set tie_high [odb::dbInst_create $block [$db findMaster $::env(TNR_SPARE_TIE_HIGH)] ${island}_tiehi0]
  foreach {tie net} [list $tie_low $low $tie_high $high] {
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    lappend cells $tie
  }

  # Gates: inputs on the tie-low net, outputs open
  foreach {kind master_name count} $::env(TNR_SPARE_CELLS) {
    for { set n 0 } { $n < $count } { incr n } {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${island}_$kind$n]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }

  # Flops: D on the tie-low net, SE on the scan enable, SI and QN left for the stitcher.
  # They stay free of dont_touch, since the tree builder stops on a dont_touch sink.
  set dx [expr { max($x1 - $x, 0, $x - $x2) }]
  set dy [expr { max($y1 - $y, 0, $y - $y2) }]
  set near_file [expr { hypot($dx, $dy) <= $cfg_reach }]
  set cfg_flops 0
  for { set n 0 } { $n < $::env(TNR_SPARE_FLOPS) } { incr n } {
    if { $n == 0 && $near_file } {
      set inst [odb::dbInst_create $block [$db findMaster $::env(TNR_SPARE_FLOP)] ${island}_cfgflop$n]
      [$inst findITerm CLK] connect [dict get $clock_nets cfg_clk]
      incr cfg_flops
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $::env(TNR_SPARE_FLOP)] ${island}_flop$n]
      [$inst findITerm CLK] connect [dict get $clock_nets core_clk]
    }
    [$inst findITerm D] connect $low
    [$inst findITerm SE] connect $enable_net
    lappend cells $inst
  }
  if { $cfg_flops } {
    incr cfg_islands
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # Cells side by side from the island's point, a new row where one would pass its width
  set cell_x [expr { $x - $island_width / 2 }]
  set cell_y $y
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if { $cell_x + $width > $x + $island_width / 2 && $cell_x > $x - $island_width / 2 } {
      set cell_x [expr { $x - $island_width / 2 }]
      set cell_y [expr { $cell_y + $row_height }]
    }
    if { ![tnr_spare_place $inst $cell_x $cell_y] } {
      utl::error FLW 1045 "No row at the point of [$inst getName]"
    }
    set cell_x [expr { $cell_x + $width }]
    dict incr masters [[$inst getMaster] getName]
  }
  puts $island_file [format "island %s %.3f %.3f %d %d" $island [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }] [llength $cells] $cfg_flops]
}
close $island_file
global_connect

dict for {master count} $masters {
  utl::info FLW 1046 "Spare cells: $count $master"
}
utl::info FLW 1047 "[llength $points] spare islands in [llength $areas] row areas, $moved moved out of a blockage,\
  $cfg_islands with a cfg_clk flop"
