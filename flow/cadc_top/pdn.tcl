# Power grid of cadc_top: TopMetal1 and TopMetal2 mesh, tiles and SRAMs joined from below

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh
# Every TopMetal2 shape stays under 5 um wide, so the kit's wide-line spacing
# (TM2.bR, 5 um beside lines over 5 um wide for more than 50 um) never applies,
# rings and crossings included.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths 4.5 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# The rows in the channels between SRAMs and between tiles are cut off on both sides,
# so each channel needs a VDD and a VSS strap of its own. Twelve straps per tile pitch,
# one pair centred on the middle channel, put the sixth pair on the channel between tiles.
source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl
set plan [geometry::compute]
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch [expr { [dict get $plan tile_pitch] / 12 }]
set middle [expr { [lindex [dict get $plan tiles] 0 0] + [lindex [dict get $plan tile_size] 0] / 2 }]
set first_edge [expr { $middle - $strap_spacing / 2 - $strap_width - [lindex [dict get $plan core] 0] }]
set strap_offset [expr { $first_edge - floor($first_edge / $strap_pitch) * $strap_pitch }]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 4.5 -spacing 4.5 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Tiles
# The tile's supply pins are its Metal5 stripes. The mesh's TopMetal1 straps run over
# the tile and drop onto every stripe of their own net.
define_pdn_grid -name tile -macro -cells cadc_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

# SRAMs
# VDD!, VDDARRAY! and VSS! run upright on Metal4 across the whole macro. Metal5 stripes
# across the macro pick them up, and the TopMetal1 straps land on the stripes.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 4.0 -pitch 28.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
