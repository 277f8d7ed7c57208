# Die and core outline for the floorplan step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set margin $::env(TNR_CORE_MARGIN)

# Cell and macro area of the netlist. With TNR_OUTLINE_SCAN = 1 each flop counts
# at the area of the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $::env(TNR_OUTLINE_SCAN) && [regsub {^DFFHQN} [$master getName] SDFH twin] } {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_height [expr { max($macro_height, double([$master getHeight]) / $dbu) }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The die is 2:1 and the core keeps the same margin on all sides, so a core of
# n rows is n * row_height high and 2 * n * row_height + 2 * margin wide.
# Solve that area against the utilization, then keep the two-macro stacks and
# the strip under them inside the core. A stack stands up to three M4 pitches
# taller than its macros, since macros are placed with their pins on tracks.
if { $::env(TNR_CORE_ROWS) ne "" } {
  set rows $::env(TNR_CORE_ROWS)
} else {
  set needed [expr { ($cell_area + $macro_area) / $::env(TNR_UTILIZATION) }]
  set a [expr { 2.0 * $row_height * $row_height }]
  set b [expr { 2.0 * $margin * $row_height }]
  set rows [expr { int(round((-$b + sqrt($b * $b + 4.0 * $a * $needed)) / (2.0 * $a))) }]
  set m4_pitch [expr { double([[[$block getTech] findLayer M4] getPitch]) / $dbu }]
  set stack_height [expr { 2.0 * $macro_height + 3.0 * $m4_pitch }]
  set stack_rows [expr { int(ceil(($stack_height + $::env(TNR_STRIP)) / $row_height)) }]
  if { $rows < $stack_rows } {
    utl::warn FLW 901 "Outline held at $stack_rows rows by the macro stacks and strip ($rows from utilization)"
    set rows $stack_rows
  }
}

set core_height [expr { $rows * $row_height }]
set core_width [expr { 2.0 * $core_height + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]
set die_width [expr { 2.0 * $die_height }]
set core_sites [expr { $core_width / $site_width }]
if { abs($core_sites - round($core_sites)) > 1e-6 } {
  utl::error FLW 902 "Core width $core_width um is not a whole number of sites"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

set core_area [expr { $core_width * $core_height }]
puts [format "Outline: %d rows, core %.3f x %.3f um, die %.3f x %.3f um" \
  $rows $core_width $core_height $die_width $die_height]
puts [format "Outline: cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
