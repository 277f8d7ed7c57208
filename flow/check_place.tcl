# Placed design against one mode's constraints, its rows and its supply nets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A netlist alone is checked against the constraints only: ECO 1's synthesized netlist.
set layout [expr { ![info exists ::env(TNR_CHECK_NETLIST)] }]
if { $layout } {
  read_db $::env(RESULTS_DIR)/$::env(TNR_CHECK_ODB)
} else {
  read_verilog $::env(TNR_CHECK_NETLIST)
  link_design $::env(DESIGN_NAME)
}

set failed {}

# Constraints
# Warnings of the SDC reader between the two marks fail the check in the Makefile.
set sdc $::env(TNR_CHECK_SDC)
puts "SDC READ BEGIN $sdc"
read_sdc $sdc
puts "SDC READ END $sdc"

# Unconstrained ports and endpoints
# The asynchronous resets have no input delay on purpose. Their only bound is a set_max_delay,
# so an item passes when a path under that bound starts or ends at it.
set report [with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}]
set heading ""
foreach line [split $text "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { ![string match { *} $line] } {
    set heading $line
    continue
  }
  set name [string trim $line]
  if { [string match {*missing set_input_delay*} $heading] } {
    set paths [with_output_to_variable found { report_checks -from [get_ports $name] -format end }]
  } elseif { [string match {*unconstrained endpoints*} $heading] } {
    set endpoint [get_pins -quiet $name]
    if { [llength $endpoint] == 0 } {
      set endpoint [get_ports -quiet $name]
    }
    set paths [with_output_to_variable found { report_checks -to $endpoint -format end }]
  } else {
    set found ""
  }
  if { ![regexp {max_delay|path delay} $found] } {
    lappend failed "[file tail $sdc]: $heading $name"
  }
}

if { !$layout } {
  foreach item $failed {
    puts "CHECK FAIL $item"
  }
  if { [llength $failed] } {
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# Legal rows, macros included
if { [catch { check_placement -verbose } error] } {
  lappend failed "check_placement: $error"
}

# Every supply pin on a supply net, and every supply net joined to the grid
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] } {
  lappend failed "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } error] } {
    lappend failed "check_power_grid $net: $error"
  }
}

if { [llength $failed] } {
  foreach item $failed {
    puts "CHECK FAIL $item"
  }
  exit 1
}
puts "CHECK PASS"
