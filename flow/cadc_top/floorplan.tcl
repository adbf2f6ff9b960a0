# Scan flops and die size, before the floorplan is made

source $::env(CADC_HOME)/flow/common/scan.tcl
source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl

# Scan flops go in before the grid exists, where scan_replace still works on IHP.
scan::swap

set plan [geometry::compute]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[dict get $plan die]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[dict get $plan core]]

lassign [dict get $plan die] - - die_width die_height
lassign [dict get $plan tile_size] tile_width tile_height
lassign [dict get $plan sram_size] sram_width sram_height
utl::info FLW 932 [format "Tile %.2f x %.2f um, SRAM %.2f x %.2f um, middle channel %.2f um." \
  $tile_width $tile_height $sram_width $sram_height [dict get $plan middle_channel]]
utl::info FLW 933 [format "Die %.2f x %.2f um (%.2f to 1), core %s." \
  $die_width $die_height [expr { $die_width / $die_height }] $::env(CORE_AREA)]
foreach strip {strip_a strip_b north_strip} {
  lassign [dict get $plan $strip] bottom top
  utl::info FLW 934 [format "%s from %.2f to %.2f um, %.2f um." $strip $bottom $top [expr { $top - $bottom }]]
}

# Sizing record for the floorplan check. ABC's buffers are left out, since the
# floorplan step removes them.
set dbu [expr { double([[ord::get_db_block] getDefUnits]) }]
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  incr cells
}
lassign [dict get $plan core] core_left core_bottom core_right core_top
set core_width [expr { $core_right - $core_left }]
set core_height [expr { $core_top - $core_bottom }]
set free_area [expr { $core_width * $core_height - 4 * $tile_width * $tile_height \
  - 16 * $sram_width * ($sram_height + [dict get $plan keepout]) }]
utl::info FLW 939 [format "Cells %d, area %.0f um2, %.1f%% of the free area of %.0f um2." \
  $cells $cell_area [expr { 100.0 * $cell_area / $free_area }] $free_area]
set record [open $::env(RESULTS_DIR)/floorplan_sizing.json w]
puts $record [format {{"cells": %d, "cell_area_um2": %.3f, "core_width_um": %.3f, "core_height_um": %.3f, "rows": %d, "free_area_um2": %.3f}} \
  $cells $cell_area $core_width $core_height [expr { round($core_height / 3.78) }] $free_area]
close $record
