# Macro stacks: luma window at the west end, chroma window and current block at the east end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

proc find_macro { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# place_macro puts the macro's M4 pins on tracks and may move it by up to one
# pitch. Asking for a position one pitch low keeps the macro under the given top.
proc place_stacked { inst x top orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m4_pitch [expr { double([[[$block getTech] findLayer M4] getPitch]) / $dbu }]
  set height [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  place_macro -macro_name [$inst getName] -location [list $x [expr { $top - $height - $m4_pitch }]] \
    -orientation $orientation
  return [expr { double([[$inst getBBox] yMin]) / $dbu }]
}

# The macro's pins sit on its west edge, read data in the lowest 12 um. Mirrored
# in Y the pins face east, and the lower macro of each stack is flipped in X as
# well, so that both read ports meet in the middle of the stack.
set win_odd [find_macro $block *u_win_odd*]
set win_even [find_macro $block *u_win_even*]
set win_chroma [find_macro $block *u_win_chroma*]
set cur [find_macro $block *u_cur*]
set width [expr { double([[$win_odd getMaster] getWidth]) / $dbu }]

# The lower macro stays one more M4 pitch down: the obstructions of two macros
# closer than that break the M4 end-of-line and corner spacing rules
set m4_pitch [expr { double([[[$block getTech] findLayer M4] getPitch]) / $dbu }]
set west_middle [place_stacked $win_odd $core_left $core_top MY]
place_stacked $win_even $core_left [expr { $west_middle - $m4_pitch }] R180
set east_middle [place_stacked $cur [expr { $core_right - $width }] $core_top R0]
place_stacked $win_chroma [expr { $core_right - $width }] [expr { $east_middle - $m4_pitch }] MX

# Partial blockage in front of each pin edge, for pin escape. Global placement
# fills it to half, and flow/global_place.tcl makes it soft before legalization.
# The rows stop short of the macro by the row halo and end in an end cap; the
# band starts behind that cap, since the placement check rejects fixed cells
# under a blockage.
set keepout $::env(TNR_KEEPOUT)
set density [expr { 100.0 * $::env(TNR_KEEPOUT_DENSITY) }]
set cap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site_width [expr { double([[$cap getSite] getWidth]) / $dbu }]
set row_end [expr { $::env(MACRO_ROWS_HALO_X) + double([$cap getWidth]) / $dbu + $site_width }]
foreach inst [list $win_odd $win_even $cur $win_chroma] {
  set box [$inst getBBox]
  set x_min [expr { double([$box xMin]) / $dbu }]
  set x_max [expr { double([$box xMax]) / $dbu }]
  set y_min [expr { double([$box yMin]) / $dbu }]
  set y_max [expr { double([$box yMax]) / $dbu }]
  if { [$box xMin] == [$core xMin] } {
    create_blockage -region [list [expr { $x_max + $row_end }] $y_min [expr { $x_max + $keepout }] $y_max] \
      -max_density $density
  } else {
    create_blockage -region [list [expr { $x_min - $keepout }] $y_min [expr { $x_min - $row_end }] $y_max] \
      -max_density $density
  }
}
