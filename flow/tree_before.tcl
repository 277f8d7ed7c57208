# Clock tree set-up: wire model, slew aim and macro clock pins

# The tree is routed on M5 and above, whose resistance is well under the platform's
# blended clock wire value, so the tree builder sizes by M5.
set_wire_rc -clock -layer M5

# Slow-corner aim that keeps the typical clock slew under the sign-off limit of 60 ps
set_max_transition $::env(TNR_CLOCK_SLEW) -clock_path [all_clocks]

# Macro clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well before the
# registers. They are taken off the clock now and hung on the register tree afterwards.
set ::tnr_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set names [lmap port [get_lib_pins -of_objects [get_lib_cells [$master getName]] -filter "is_clock==1"] {
    get_name $port
  }]
  foreach name [lsort -unique $names] {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend ::tnr_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
    utl::info FLW 1001 "Clock pin [$inst getName]/$name taken off [$net getName]"
  }
}
if { [llength $::tnr_macro_clock_pins] == 0 } {
  utl::error FLW 1002 "No macro clock pin found"
}
