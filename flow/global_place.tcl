# Spare cells and scan chains, then the placed design as DEF for the floorplan check and the picture

# The spare flops go in first, so the stitcher puts them on the chains of their clocks.
source [file join [file dirname [info script]] spares.tcl]

if { $::env(TNR_SCAN) } {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# Bands in front of the macro pin edges
# The legalizer takes a partial blockage as a full one and would move every cell that
# global placement put into a band out to its edge, so the bands are made soft now.
# A DEF blockage is either soft or partial, so the density goes.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0 } {
    $blockage setSoft
    $blockage setMaxDensity 0.0
  }
}
