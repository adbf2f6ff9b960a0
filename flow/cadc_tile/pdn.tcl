# Power grid of the tile: Metal1 rails, Metal4 straps, Metal5 stripes as pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

# Rails under the rows
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins

# Metal1 and Metal5 both run east and west, so the upright Metal4 straps
# are what ties each rail to the stripes above. The pitch, not the width,
# sets the drop: the rails and their via stacks carry most of it.
add_pdn_stripe -grid tile -layer Metal4 -width 1.00 -spacing 2.00 -pitch 37.92 -offset 8.00
add_pdn_stripe -grid tile -layer Metal5 -width 5.00 -spacing 2.00 -pitch 37.80 -offset 9.00 \
  -extend_to_boundary

add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
