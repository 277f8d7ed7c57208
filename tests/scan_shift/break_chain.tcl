# Copy of a stitched netlist with one scan chain link cut

lassign $argv netlist_file report_file chain output_file
if { $output_file eq "" } {
  puts stderr "usage: break_chain.tcl NETLIST CHAIN_REPORT CHAIN OUTPUT"
  exit 2
}

# Flops of the chain in shift order
set flops {}
set report [open $report_file r]
while { [gets $report line] >= 0 } {
  if { [lindex $line 0] eq "flop" && [lindex $line 1] == $chain } {
    lappend flops [lindex $line 3]
  }
}
close $report
if { [llength $flops] < 3 } {
  puts stderr "chain $chain has [llength $flops] flops in $report_file"
  exit 1
}

# Instance name as the netlist writes it: the database escapes brackets, Verilog
# escapes the whole name instead.
proc verilog_name { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] } {
    return "$name "
  }
  return "\\$name "
}

# Span of the SI net inside an instance
proc si_span { text name } {
  set start [string first " [verilog_name $name] (" $text]
  if { $start < 0 } {
    puts stderr "instance $name not found"
    exit 1
  }
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if { $pin < 0 || $pin > $end } {
    puts stderr "instance $name has no SI connection"
    exit 1
  }
  set first [expr { $pin + 4 }]
  set last [expr { [string first ")" $text $first] - 1 }]
  return [list $first $last]
}

set file [open $netlist_file r]
set text [read $file]
close $file

# The middle flop takes the scan input of its predecessor, so the chain loses one stage.
set position [expr { [llength $flops] / 2 }]
set victim [lindex $flops $position]
set skipped [lindex $flops [expr { $position - 1 }]]
set net [string range $text {*}[si_span $text $skipped]]
lassign [si_span $text $victim] first last
puts "chain $chain: SI of $victim ([string range $text $first $last]) now on $net, the SI of $skipped"
set text [string replace $text $first $last $net]

set file [open $output_file w]
puts -nonewline $file $text
close $file
