# Picture of a placed or routed DEF: openroad -exit flow/picture.tcl, with DEF, PNG and LEFS set

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros alone, or with the signal wires on M2 to M7 when WIRES=1
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V8}
if { [info exists ::env(WIRES)] && $::env(WIRES) } {
  set hidden {M1 M8 M9 V8}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
set width 2400
if { [info exists ::env(WIDTH)] } {
  set width $::env(WIDTH)
}
save_image -width $width {*}$options $::env(PNG)
