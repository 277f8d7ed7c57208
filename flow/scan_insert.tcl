# Scan flop insertion after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 960 "The design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Flops to swap
# The plain flop and its scan twin share drive and threshold voltage. Every other
# sequential cell has no twin in the kit, so it stops the flow. Clock gates and macros
# are not scanned.
set plain_flops {}
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} $master] } {
    lappend plain_flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    lappend unscannable "[$inst getName] ($master)"
  }
}
if { [llength $unscannable] } {
  utl::error FLW 961 "[llength $unscannable] flops have no scan twin: [lrange $unscannable 0 9]"
}

# Swap by re-creating each flop
# dbInst swapMaster refuses masters with different pin lists, so each flop is destroyed and
# made again under its own name as SDFH, with SE on scan_en. SI stays open until the
# chains are stitched after global placement.
set swapped [dict create]
foreach inst $plain_flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regsub {^DFFHQN} $master SDFH scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 962 "No master $scan_master_name for $name"
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  dict incr swapped $scan_master_name
}

# No plain flop left
foreach inst [$block getInsts] {
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    utl::error FLW 963 "Flop [$inst getName] was not swapped"
  }
}

set clock_gates 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] } {
    incr clock_gates
  } elseif { [$master isBlock] } {
    incr macros
  }
}
set total 0
dict for {master count} $swapped {
  utl::info FLW 964 "Scan insertion: $count flops are now $master"
  incr total $count
}
utl::info FLW 965 "Scan insertion: $total flops swapped, $clock_gates clock gates and $macros macros kept"
