# Scan chains, then the placed design as DEF for the floorplan check and the picture

if { $::env(TNR_SCAN) } {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
