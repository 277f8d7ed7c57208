# Placement guides: register groups held in regions near the logic they serve

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density $::env(TNR_GUIDE_DENSITY)

# Registers of a group, by instance name; a guide that holds nothing is an error
proc guide_members { block patterns } {
  set members {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend members $inst
        break
      }
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 921 "No register matches the guide patterns $patterns"
  }
  return $members
}

proc member_area { members } {
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

# The region is a fence for the group's registers, so it is sized to hold them at
# the guide density, and their logic stays free to move
proc place_guide { block name members x_min y_min x_max y_max } {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x_min) }] [expr { round($y_min) }] \
    [expr { round($x_max) }] [expr { round($y_max) }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 922 "Guide $name: [llength $members] registers"
}

proc macro_box { block pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 923 "No macro matches $pattern"
}

foreach guide $::env(TNR_GUIDES) {
  switch $guide {
    axi {
      # Under the north pins of the AXI port, against the core's north edge
      set members [guide_members $block {u_axil.* u_regs.*}]
      set pins_min [$core xMax]
      set pins_max [$core xMin]
      foreach term [$block getBTerms] {
        if { [string match axi_* [$term getName]] } {
          set box [$term getBBox]
          set pins_min [expr { min($pins_min, [$box xMin]) }]
          set pins_max [expr { max($pins_max, [$box xMax]) }]
        }
      }
      set height [expr { [member_area $members] / $density / ($pins_max - $pins_min) }]
      place_guide $block $guide $members $pins_min [expr { [$core yMax] - $height }] $pins_max [$core yMax]
    }
    luma_rows {
      # A square past the keep-out of the west stack, centred on its read ports
      set patterns {u_rows.g_loading*zero_stored* u_rows.g_loading*vector_stored* u_rows.zero_use* u_rows.vector_use*}
      set members [guide_members $block $patterns]
      set side [expr { sqrt([member_area $members] / $density) }]
      set box [macro_box $block *u_win_odd*]
      set x_min [expr { [$box xMax] + $::env(TNR_KEEPOUT) * $dbu }]
      place_guide $block $guide $members $x_min [expr { [$box yMin] - $side / 2 }] \
        [expr { $x_min + $side }] [expr { [$box yMin] + $side / 2 }]
    }
    current_rows {
      # The same at the east stack
      set patterns {u_rows.g_loading*cur_stored* u_rows.cur_use* u_rows.chroma_* u_rows.g_chroma_vector*}
      set members [guide_members $block $patterns]
      set side [expr { sqrt([member_area $members] / $density) }]
      set box [macro_box $block *u_cur*]
      set x_max [expr { [$box xMin] - $::env(TNR_KEEPOUT) * $dbu }]
      place_guide $block $guide $members [expr { $x_max - $side }] [expr { [$box yMin] - $side / 2 }] \
        $x_max [expr { [$box yMin] + $side / 2 }]
    }
    default {
      utl::error FLW 924 "Unknown placement guide $guide"
    }
  }
}
