# Synthesis of the block with gatesyn, run from the repository root by the Makefile

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first and sets the units; SLVT follows for late paths, and the macro comes last
# since its Liberty is in ns and pF.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_RC_TCL)

# Barred cells
# DFFHQx4 has no scan twin, and the kit's thin and fractional cells crowd the pins. Latches,
# negative-edge flops and scan flops stay out until scan is inserted after placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names and polarity, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_netlist $out_dir/$top.v

# Vt share
set counts [dict create]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set file [open $out_dir/vt_share.txt w]
dict for {flavour count} $counts {
    puts $file [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $file [format "%-6s %7d" total $total]
close $file

# The specification allows at most a quarter of the cells in SLVT.
set slvt 0
if {[dict exists $counts SL]} {
    set slvt [dict get $counts SL]
}
if {100.0 * $slvt / $total > 25.0} {
    puts stderr "SLVT share [format %.1f [expr {100.0 * $slvt / $total}]]% is over 25%"
    exit 1
}
