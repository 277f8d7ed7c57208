# Macro clock lead, hold at the macro inputs and the macro clock gates' enables, one corner a session

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_LAYOUT)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { [regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text all early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if { $slack eq "" || $value < $slack } {
      set slack $value
    }
  }
  return $slack
}

# Registers' mean arrival on core_clk, macros and clock gates aside
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getName] : [continue] } }]
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_full_name $cell] in $macros || [string match ICG* [get_property $cell ref_name]] } {
    continue
  }
  set value [arrival $pin]
  if { $value ne "" } {
    lappend arrivals $value
  }
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
puts [format "core_clk registers: %d, mean %.1f ps, min %.1f, max %.1f" [llength $arrivals] $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# South port registers: the registers that capture the pixel inputs. Their clock against the
# registers' mean sets the hold margin at those inputs, since the port budgets count from the mean.
set failed 0
set port_arrivals {}
# They are found by walking forward from the ports through the combinational cells to a D pin.
set frontier {}
foreach bterm [$block getBTerms] {
  if { [string match ref_* [$bterm getName]] || [string match cur_* [$bterm getName]] || [$bterm getName] eq "out_ready" } {
    lappend frontier [$bterm getNet]
  }
}
set visited [dict create]
set port_registers [dict create]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match *DF* $master] } {
        if { [[$iterm getMTerm] getName] eq "D" } {
          dict set port_registers [$inst getName] 1
        }
        continue
      }
      if { [[$inst getMaster] isBlock] || [string match ICG* $master] || [dict exists $visited [$inst getName]] } {
        continue
      }
      dict set visited [$inst getName] 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
foreach name [dict keys $port_registers] {
  set value [arrival [get_pins $name/CLK]]
  if { $value ne "" } {
    lappend port_arrivals $value
  }
}
if { [llength $port_arrivals] == 0 } {
  puts "FAIL no register captures a pixel input"
  exit 1
}
set port_mean [expr { [tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] }]
set offset [expr { $port_mean - $mean }]
set bound_text ""
if { [info exists ::env(PATHS_PORT_OFFSET_MAX)] && $::env(PATHS_PORT_OFFSET_MAX) ne "" } {
  set verdict [expr { $offset <= $::env(PATHS_PORT_OFFSET_MAX) ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  set bound_text [format "%s, bound %.1f ps" $verdict $::env(PATHS_PORT_OFFSET_MAX)]
}
puts [format "core_clk port registers: %d, mean %.1f ps, %.1f ps after the registers' mean%s" \
  [llength $port_arrivals] $port_mean $offset [expr { $bound_text eq "" ? "" : "; $bound_text" }]]

# Each macro
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set lead [expr { $mean - [arrival $clock_pin] }]

  set inputs {}
  set held 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match hold* [[$driver getInst] getName]] } {
      incr held
    }
  }
  set hold [worst [find_timing_paths -to $inputs -path_delay min -group_path_count 1]]
  set setup [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]

  # The clock gate that drives the macro's buffer, if any
  set gate_text "no gate"
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if { $driver ne "NULL" } {
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL" } {
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if { [string match ICG* [[$gate getMaster] getName]] } {
          set enable [get_pins [$gate getName]/ENA]
          set gate_text [format "gate clock %.1f ps, enable setup %.1f ps, hold %.1f ps" \
            [arrival [get_pins [$gate getName]/CLK]] \
            [worst [find_timing_paths -to $enable -path_delay max]] \
            [worst [find_timing_paths -to $enable -path_delay min]]]
        }
      }
    }
  }
  set verdict [expr { $hold >= 0 && $held == 0 ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  puts [format "%s %s: clock %.1f ps, lead %.1f ps; %d inputs, hold %.1f ps, setup %.1f ps, %d hold buffers at pins; %s" \
    $verdict $name [arrival $clock_pin] $lead [llength $inputs] $hold $setup \
    $held $gate_text]
}
exit $failed
