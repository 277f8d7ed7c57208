// Sizing of the SAD neighbourhood
package tnr_pkg;

  // Patch edge in pixels, 2 to 4
  localparam int SAD_N = 4;

  // Rows and columns the patch starts above and left of the quad
  localparam int SAD_OFFSET = (SAD_N > 2) ? 1 : 0;

endpackage
