# Before placement repair at four lanes: a strong buffer at the row_sync pin, then the tile input buffers
#
# The row_sync pin closes the take window within its own cycle. At four lanes the
# take logic sits mid-die beside the col_valid pin, about 1.1 mm east of the
# row_sync pin, and placement left that net on a buf_2 with 0.79 ns of slew. The
# four take registers then missed setup by 0.091 ns at sign-off (first layout of
# the four-lane top), so the port's own buffer is made a buf_8 before repair.

set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_8]

set net [[$block findBTerm row_sync] getNet]
set buffers {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    lappend buffers $inst
  }
}
if { [llength $buffers] != 1 } {
  utl::error FLW 950 "row_sync reaches [llength $buffers] port buffers, one expected."
}
set buffer [lindex $buffers 0]
$buffer swapMaster $strong
utl::info FLW 951 "[$buffer getName] at the row_sync pin is a [$strong getName]."

source $::env(CADC_HOME)/flow/cadc_top/tile_inputs.tcl
