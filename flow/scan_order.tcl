# Scan order of the final layout, traced back from each scan_out through the stitched flops

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

# Output function of a one-input cell: 0 for a buffer, 1 for an inverter
proc inversion { iterm } {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if { $cell == "NULL" || $cell == "" } {
    return -1
  }
  set function [[$cell find_liberty_port [[$iterm getMTerm] getName]] function]
  if { [regexp {^\(?!\w+\)?$} $function] } {
    return 1
  }
  if { [regexp {^\(?\w+\)?$} $function] } {
    return 0
  }
  return -1
}

# One step back from a scan input or scan_out: the flop or input port that feeds it
# through buffers and inverters, and the number of inverters passed
proc feeder { net } {
  set inverters 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set port [input_port_of $net]
    if { $port != "" } {
      return [list port $port $inverters]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list open "" $inverters]
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      if { [[$driver getMTerm] getName] != "QN" } {
        return [list other [plain_name $inst] $inverters]
      }
      return [list flop $inst $inverters]
    }
    set inputs [signal_inputs $inst]
    set sense [inversion $driver]
    if { [llength $inputs] != 1 || $sense < 0 } {
      return [list other [plain_name $inst] $inverters]
    }
    incr inverters $sense
    set net [[lindex $inputs 0] getNet]
  }
  return [list open "" $inverters]
}

# Clock port above a flop, through the tree's buffers and the clock gates
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set port [input_port_of $net]
    if { $port != "" } {
      return $port
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if { $next == "NULL" } {
      set inputs [signal_inputs $gate]
      if { [llength $inputs] != 1 } {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Chains, from scan_out back to scan_in
set chains {}
set on_chain [dict create]
for { set chain 0 } { [$block findBTerm "scan_out\[$chain\]"] != "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set hops {}
  while { 1 } {
    lassign [feeder $net] kind object inverters
    lappend hops $inverters
    if { $kind == "port" } {
      if { $object != "scan_in\[$chain\]" } {
        utl::error FLW 990 "Chain $chain starts at $object, not scan_in\[$chain\]"
      }
      break
    }
    if { $kind != "flop" } {
      utl::error FLW 991 "Chain $chain is broken before [llength $flops] flops from scan_out: $kind $object"
    }
    set name [plain_name $object]
    if { [dict exists $on_chain $name] } {
      utl::error FLW 992 "$name is on chain [dict get $on_chain $name] and on chain $chain"
    }
    dict set on_chain $name $chain
    lappend flops $object
    set net [[$object findITerm SI] getNet]
  }
  lappend chains [list [lreverse $flops] [lreverse $hops]]
}

# Every scan flop on a chain
set flop_count 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr flop_count
    if { ![dict exists $on_chain [plain_name $inst]] } {
      utl::error FLW 993 "[plain_name $inst] is on no chain"
    }
  }
}

# Order file
# A flop's polarity counts every flop and inverter between scan_in and its SI, as
# SDFH drives the chain from QN. A chain returns its pattern inverted when the count
# up to scan_out is odd.
set output [open $::env(TNR_SCAN_ORDER) w]
puts $output "# Scan chains of tnr, position 0 next to scan_in; inverted: the complement of the bit shifted in"
puts $output "# chain index clock length inverted scan_in scan_out"
set flop_lines {}
set index 0
foreach entry $chains {
  lassign $entry flops hops
  set clocks [lsort -unique [lmap inst $flops { clock_port $inst }]]
  if { [llength $clocks] != 1 } {
    utl::error FLW 994 "Chain $index has flops on clocks '$clocks'"
  }
  set parity [lindex $hops 0]
  set position 0
  foreach inst $flops hop [lrange $hops 1 end] {
    lappend flop_lines [format "flop %d %d %s %s" $index $position [plain_name $inst] \
      [expr { $parity % 2 ? "yes" : "no" }]]
    incr parity [expr { 1 + $hop }]
    incr position
  }
  puts $output [format "chain %d %s %d %s scan_in\[%d\] scan_out\[%d\]" $index $clocks [llength $flops] \
    [expr { $parity % 2 ? "yes" : "no" }] $index $index]
  utl::info FLW 995 [format "Chain %2d %-8s %4d flops, %s inverted" $index $clocks [llength $flops] \
    [expr { $parity % 2 ? "returns" : "not" }]]
  incr index
}
puts $output "# flop chain position instance inverted"
puts $output [join $flop_lines \n]
close $output
utl::info FLW 996 "Scan order: [dict size $on_chain] of $flop_count scan flops on $index chains"
