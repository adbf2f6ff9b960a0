# Scan chains of the tile, stitched by location after global placement

source $::env(CADC_HOME)/flow/common/scan.tcl

# Four core chains in bands from south to north, each walking west to east,
# and one ring chain on ring_clk.
set chains {}
for { set k 0 } { $k < 4 } { incr k } {
  lappend chains [dict create clock clk in "scan_in\[$k\]" out "scan_out\[$k\]"]
}
lappend chains [dict create clock ring_clk in {scan_in[4]} out {scan_out[4]}]

# The two stages of each reset synchronizer shift as neighbours, so no chain
# can end on a first stage.
set sync_rules {{*release_stage1* {release_stage1 release_stage2}}}

# Each band is walked up and down in columns of 20 um.
scan::stitch $chains scan_en $sync_rules 20.0

foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} {
  scan::buffer_input [ord::get_db_block] $port sg13g2_buf_4
}
foreach port {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]} {
  scan::buffer_output [ord::get_db_block] $port sg13g2_buf_4
}

set traced [scan::trace {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
scan::write_chains $traced $::env(REPORTS_DIR)/scan_chains.txt

# Port and repair buffers from placement join the grid too.
source $::env(CADC_HOME)/flow/common/supplies.tcl
