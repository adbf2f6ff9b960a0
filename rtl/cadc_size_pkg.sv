// Size of the design
package cadc_size_pkg;

  // Lanes in each tile, 2 or 4. The first synthesis chose 2 by the count rule.
  localparam int LANES = 2;

endpackage
