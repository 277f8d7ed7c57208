# Hand-off views read back as a top reads them; TNR_READBACK_PART is lef, liberty or timing

set views $::env(TNR_VIEWS_DIR)
# Files carry the level's name (tnr_r2); the cell is tnr.
set view_name $::env(TNR_VIEW_NAME)
set part $::env(TNR_READBACK_PART)
set report [open $::env(TNR_READBACK_OUT) w]

proc say { text } {
  puts $::report $text
}

proc um { value } {
  return [format %.3f $value]
}

proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc report_text { command } {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Abstract LEF against the outline and the netlist's ports (openroad)
if { $part == "lef" } {
  set lefs $::env(TNR_READBACK_LEFS)
  read_lef [lindex $lefs 0]
  read_lef $views/$view_name.lef
  foreach lef [lrange $lefs 1 end] {
    read_lef $lef
  }
  read_verilog $views/$view_name.v
  link_design tnr

  set master [[ord::get_db] findMaster tnr]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr { [$master getWidth] / double($unit) }]
  set height [expr { [$master getHeight] / double($unit) }]
  lassign $::env(TNR_OUTLINE) outline_width outline_height
  say "LEF $view_name.lef, macro [$master getName], class [$master getType]"
  say "  size [um $width] x [um $height] um, outline [um $outline_width] x [um $outline_height] um:\
    [expr { [um $width] == [um $outline_width] && [um $height] == [um $outline_height] ? "equal" : "DIFFERENT" }]"

  # Signal pins by edge
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies $mterm
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $unit }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $unit }]
        if { [$box yMax] == [$master getHeight] } {
          set edge north
          set along $x
        } elseif { [$box yMin] == 0 } {
          set edge south
          set along $x
        } elseif { [$box xMin] == 0 } {
          set edge west
          set along $y
        } elseif { [$box xMax] == [$master getWidth] } {
          set edge east
          set along $y
        } else {
          set edge inside
          set along $x
        }
        lappend pins [list [$mterm getName] $edge $along [[$box getTechLayer] getName]]
      }
    }
  }
  set names [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
  set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
  set missing [lmap name $ports { if { $name in $names } continue; set name }]
  set extra [lmap name $names { if { $name in $ports } continue; set name }]
  say "  signal pins [llength $names], netlist ports [llength $ports]:\
    [expr { [llength $missing] + [llength $extra] == 0 ? "same names" : "missing [lrange $missing 0 9], extra [lrange $extra 0 9]" }]"
  foreach edge {south north east west inside} {
    set on_edge [lsearch -all -inline -index 1 $pins $edge]
    if { ![llength $on_edge] } {
      say "  $edge: no pins"
      continue
    }
    set text "  $edge: [llength $on_edge] pins"
    foreach layer [lsort -unique [lmap pin $on_edge { lindex $pin 3 }]] {
      set places [lsort -real [lmap pin [lsearch -all -inline -index 3 $on_edge $layer] { lindex $pin 2 }]]
      set steps [lmap first [lrange $places 0 end-1] second [lrange $places 1 end] { um [expr { $second - $first }] }]
      set steps [lsort -real -unique $steps]
      append text ", [llength $places] on $layer from [um [lindex $places 0]] to [um [lindex $places end]] um\
        at [lindex $steps 0] um[expr { [llength $steps] > 1 ? " (gaps up to [lindex $steps end] um)" : "" }]"
    }
    say $text
  }
  foreach name {core_clk cfg_clk} {
    set pin [lsearch -inline -index 0 $pins $name]
    say "  $name: [lindex $pin 1] edge, [expr { [lindex $pin 1] in {north south} ? "x" : "y" }] = [um [lindex $pin 2]] um, [lindex $pin 3]"
  }

  # Supply pins and obstructions
  foreach mterm $supplies {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [[$box getTechLayer] getName] $box
      }
    }
    dict for {layer boxes} $shapes {
      set upright [expr { [[lindex $boxes 0] getDX] < [[lindex $boxes 0] getDY] }]
      set starts [lsort -integer [lmap box $boxes { expr { $upright ? [$box xMin] : [$box yMin] } }]]
      set widths [lsort -unique [lmap box $boxes { um [expr { min([$box getDX], [$box getDY]) / double($unit) }] }]]
      set lengths [lsort -unique [lmap box $boxes { um [expr { max([$box getDX], [$box getDY]) / double($unit) }] }]]
      say "  [$mterm getName] ([$mterm getSigType]): [llength $boxes] [expr { $upright ? "north-south" : "east-west" }]\
        straps on $layer, $widths um wide, $lengths um long, pitch\
        [um [expr { ([lindex $starts end] - [lindex $starts 0]) / double([llength $starts] - 1) / $unit }]] um,\
        first at [um [expr { [lindex $starts 0] / double($unit) }]] um"
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set whole [expr { [$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight] }]
    dict lappend blocked $layer [expr { $whole ? "whole outline" : "part" }]
  }
  dict for {layer extents} $blocked {
    say "  obstruction on $layer: [join [lsort -unique $extents] {, }]"
  }

  # Wrapper that instantiates the block as a top would, for the Liberty read-back
  set widths {}
  set directions {}
  foreach name $names {
    set base $name
    set size 0
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      set size [expr { $bit + 1 }]
    }
    if { ![dict exists $widths $base] || [dict get $widths $base] < $size } {
      dict set widths $base $size
    }
    dict set directions $base [string tolower [[$master findMTerm $name] getIoType]]
  }
  set wrapper [open $::env(TNR_READBACK_WRAPPER) w]
  puts $wrapper "module soc ([join [dict keys $widths] {, }]);"
  dict for {base size} $widths {
    puts $wrapper "  [dict get $directions $base] [expr { $size ? "\[[expr { $size - 1 }]:0\] " : "" }]$base;"
  }
  puts $wrapper "  tnr u_tnr ([join [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

# Timing views at one corner (sta)
# The ports see the block's own sign-off conditions: every input driven by BUFx2, pixel
# outputs loaded with 4 fF and AXI outputs with 6 fF.
if { $part == "liberty" } {
  set corner $::env(TNR_READBACK_CORNER)
  foreach lib $::env(TNR_READBACK_LIBS) {
    read_liberty $lib
  }
  read_liberty $views/${view_name}_$corner.lib
  read_verilog $::env(TNR_READBACK_WRAPPER)
  link_design soc
  set cell [get_lib_cells tnr/tnr]
  say "Liberty ${view_name}_$corner.lib, cell tnr, area [format %.1f [get_property $cell area]] um2,\
    [llength [get_pins u_tnr/*]] pins on the instance"

  create_clock -name core_clk -period $::env(TNR_CORE_PERIOD) [get_ports core_clk]
  create_clock -name cfg_clk -period $::env(TNR_CFG_PERIOD) [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [get_ports {ref_ready cur_ready out_*}]
  set_load 6 [get_ports {axi_*ready axi_bresp* axi_bvalid axi_rdata* axi_rresp* axi_rvalid}]
  set pixel_ports {ref_data[0] ref_data[255] cur_data[0] cur_desc[0] ref_valid out_ready out_data[0] out_data[255] out_valid ref_ready}
  set axi_ports {axi_awaddr[2] axi_wdata[0] axi_wvalid axi_arvalid axi_rready axi_rdata[0] axi_rvalid axi_awready}
  set_input_delay 0 -clock core_clk [get_ports -quiet $pixel_ports -filter "direction == input"]
  set_output_delay 0 -clock core_clk [get_ports -quiet $pixel_ports -filter "direction == output"]
  set_input_delay 0 -clock cfg_clk [get_ports -quiet $axi_ports -filter "direction == input"]
  set_output_delay 0 -clock cfg_clk [get_ports -quiet $axi_ports -filter "direction == output"]

  # Clock pins: the Liberty's clock tree paths, and the port's own wire to the pin
  set pin_arrival {}
  foreach clock {core_clk cfg_clk} {
    set text [report_text { report_clock_latency -clock $clock -include_internal_latency -digits 2 }]
    if { ![regexp {(\S+)\s+(\S+)\s+internal clock latency} $text -> early late] } {
      error "no clock tree path on $clock in ${view_name}_$corner.lib"
    }
    say "  $clock insertion (clock tree path, rising): min $early ps, max $late ps"
  }
  foreach clock {core_clk cfg_clk} probe {ref_data[0] axi_wdata[0]} {
    set early [ps [[lindex [find_timing_paths -from [get_ports $probe] -path_delay max] 0] target_clk_delay]]
    set late [ps [[lindex [find_timing_paths -from [get_ports $probe] -path_delay min] 0] target_clk_delay]]
    dict set pin_arrival $clock [list $early $late]
  }
  say "  pin          clock     setup     hold   clock to output min / max (ps)"
  foreach name [concat $pixel_ports $axi_ports] {
    set port [get_ports $name]
    set clock [expr { [string match axi_* $name] ? "cfg_clk" : "core_clk" }]
    lassign [dict get $pin_arrival $clock] early late
    if { [get_property $port direction] == "input" } {
      set setup [ps [[lindex [find_timing_paths -from $port -path_delay max] 0] margin]]
      set hold [ps [[lindex [find_timing_paths -from $port -path_delay min] 0] margin]]
      say [format "  %-12s %-8s %7s %8s" $name $clock $setup $hold]
    } else {
      set fast [expr { [ps [[lindex [find_timing_paths -to $port -path_delay min] 0] data_arrival_time]] - $early }]
      set slow [expr { [ps [[lindex [find_timing_paths -to $port -path_delay max] 0] data_arrival_time]] - $late }]
      say [format "  %-12s %-8s %7s %8s   %.1f / %.1f" $name $clock "" "" $fast $slow]
    }
  }
}

# Netlist, parasitics and mode constraints at one corner (sta), as in flat timing
if { $part == "timing" } {
  set corner $::env(TNR_READBACK_CORNER)
  set mode $::env(TNR_READBACK_MODE)

  # Clock gates in shift
  # The kit's clock gate holds its CLK to GCLK arc under the condition ENA + !ENA * SE,
  # and with scan_en held at 1 OpenSTA then passes no edge through it, which leaves the
  # registers behind every gate unclocked. Shift is read with a copy of the Liberty
  # without that condition.
  set condition {when : "(ENA) + (!ENA * SE)";}
  foreach lib $::env(TNR_READBACK_LIBS) {
    if { $mode == "shift" && [file extension $lib] == ".lib" } {
      set input [open $lib]
      set text [read $input]
      close $input
      if { [string first $condition $text] >= 0 } {
        set lib [file join [file dirname $::env(TNR_READBACK_OUT)] ${mode}_${corner}_[file tail $lib]]
        set output [open $lib w]
        puts -nonewline $output [string map [list $condition ""] $text]
        close $output
      }
    }
    read_liberty $lib
  }
  read_verilog $views/$view_name.v
  link_design tnr
  read_spef $views/${view_name}_$corner.spef
  read_sdc $views/${view_name}_${mode}_$corner.sdc

  # Drivers that the SPEF leaves out, and how many of them have loads
  set annotation [report_text { report_parasitic_annotation -report_unannotated }]
  set loaded 0
  set unannotated 0
  foreach line [split $annotation \n] {
    if { [regexp {^\s+(\S+)$} $line -> name] } {
      incr unannotated
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
        incr loaded
      }
    }
  }
  say "Timing, $mode mode at $corner: $view_name.v, ${view_name}_$corner.spef, ${view_name}_${mode}_$corner.sdc ([llength [get_cells *]] instances)"
  say "  drivers without parasitics: $unannotated, $loaded of them with loads"
  say "  worst setup slack [ps [sta::worst_slack_cmd max]] ps, worst hold slack [ps [sta::worst_slack_cmd min]] ps"

  # Paths between the two clocks, which the timing model leaves out
  if { $mode == "func" } {
    foreach from {core_clk cfg_clk} to {cfg_clk core_clk} {
      set text "  $from to $to:"
      foreach side {max min} check {setup hold} {
        set end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side] 0]
        append text " $check [ps [$end slack]] ps at [get_full_name [$end pin]],"
      }
      say [string trimright $text ,]
    }
  }
}

close $report
