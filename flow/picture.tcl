# Picture of a placed or routed DEF: openroad -exit flow/picture.tcl, with DEF, PNG and LEFS set

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, blockages and regions; the grid's top straps only with GRID=1
set layers {M1 M2 M3 M4 M5 M6 M7}
if { ![info exists ::env(GRID)] || !$::env(GRID) } {
  lappend layers M8 M9
}
set options {}
foreach layer $layers {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 2400 {*}$options $::env(PNG)
