# Wire capacitance of the top's estimates, fitted to its extracted layout
#
# The platform's values come from small designs, and its Metal5 has 0.086 fF/um.
# Here Metal5 carries the long runs over the SRAM rows, side by side, and the
# extraction at the slow corner gave 0.21 fF/um. With the platform's values the
# repair at global routing took nets that cross an SRAM row for half their load
# (0.185 pF estimated, 0.439 pF extracted), so they kept a buf_1 and missed setup
# by up to 1.2 ns once routed. These are a least-squares fit of each net's
# extracted capacitance to its routed length by layer, over the 8,861 nets
# longer than 50 um of that layout. Resistance stays the platform's. The tree,
# global routing and the ECO read these, placement the platform's.

set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 2.00E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.90E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.05E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.10E-04

# Placement estimates have no layers
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.00E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 2.00E-04
