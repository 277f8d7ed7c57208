# Port placement: pixel buses on the south edge, control on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]

proc bus_bits { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# place_pin moves each pin onto the nearest track at the die's edge and says so
# for every pin
suppress_message PPL 70

proc place_row { names layers x0 pitch y } {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    place_pin -pin_name $name -layer $layer -location [list [expr { $x0 + $index * $pitch }] $y] \
      -force_to_die_boundary
    incr index
  }
}

# South edge in the DMA's order: from the west corner ref byte k, cur byte k and
# out byte k for each byte lane, then the descriptor and the handshakes
set ref_bits [bus_bits {ref_data[*]}]
set cur_bits [bus_bits {cur_data[*]}]
set out_bits [bus_bits {out_data[*]}]
set lanes [expr { [llength $ref_bits] / 8 }]
set south {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set first [expr { 8 * $lane }]
  set last [expr { $first + 7 }]
  lappend south {*}[lrange $ref_bits $first $last]
  lappend south {*}[lrange $cur_bits $first $last]
  lappend south {*}[lrange $out_bits $first $last]
}
lappend south {*}[bus_bits {cur_desc[*]}]
foreach name {ref_valid ref_last ref_ready cur_valid cur_last cur_ready out_valid out_last out_ready} {
  lappend south {*}[bus_bits $name]
}

# Neighbouring pins alternate between M5 and M3, so each layer sees twice the
# pitch. The pitch is a whole number of M5 tracks that fits the core's width,
# or TNR_SOUTH_TRACKS where a smaller outline must end the row short of a stack.
set m5_pitch [expr { double([[[$block getTech] findLayer M5] getPitch]) / $dbu }]
set south_tracks [expr { floor(($core_right - $core_left) / [llength $south] / $m5_pitch) }]
if { [info exists ::env(TNR_SOUTH_TRACKS)] && $::env(TNR_SOUTH_TRACKS) ne "" } {
  set south_tracks $::env(TNR_SOUTH_TRACKS)
}
set south_pitch [expr { $m5_pitch * $south_tracks }]
place_row $south {M5 M3} $core_left $south_pitch 0.0

# North edge: scan and resets west of the middle, core_clk in the middle, then
# cfg_clk and the AXI port
set north_tracks 12
if { [info exists ::env(TNR_NORTH_TRACKS)] && $::env(TNR_NORTH_TRACKS) ne "" } {
  set north_tracks $::env(TNR_NORTH_TRACKS)
}
set north_pitch [expr { $north_tracks * $m5_pitch }]
set middle [expr { $die_width / 2.0 }]
set west {}
lappend west {*}[bus_bits {scan_in[*]}]
lappend west {*}[bus_bits {scan_out[*]}]
foreach name {scan_en scan_mode core_rst_n cfg_rst_n} {
  lappend west {*}[bus_bits $name]
}
set east [list cfg_clk]
foreach channel {aw w b ar r} {
  lappend east {*}[bus_bits "axi_${channel}*"]
}
place_row $west {M5} [expr { $middle - [llength $west] * $north_pitch }] $north_pitch $die_height
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_row $east {M5} [expr { $middle + $north_pitch }] $north_pitch $die_height
unsuppress_message PPL 70

# Every port must have a place
foreach term [$block getBTerms] {
  if { [llength [$term getBPins]] == 0 } {
    utl::error FLW 903 "Port [$term getName] has no place on the edges"
  }
}
