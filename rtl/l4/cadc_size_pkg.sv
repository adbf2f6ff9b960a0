// Size of the four-lane form
package cadc_size_pkg;

  // Lanes in each tile. The planned row time of 528 cycles needs four.
  localparam int LANES = 4;

endpackage
