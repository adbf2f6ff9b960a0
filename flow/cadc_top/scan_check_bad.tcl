# The chain report must stop on a broken chain: chain 5 loses the scan input of its 100th flop.

source $::env(CADC_HOME)/flow/common/scan.tcl
read_db $::env(CADC_SCAN_DB)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[5]}] getNet]
for { set count 0 } { $count < 100 } { incr count } {
  set stops [scan::next_stop $net {scan_out[5]}]
  set flop [lindex $stops 0 1]
  set net [[$flop findITerm Q] getNet]
}
[$flop findITerm SCD] disconnect
utl::info FLW 950 "Scan input of [$flop getName] disconnected."

unset ::env(CADC_SCAN_DB)
source $::env(CADC_HOME)/flow/cadc_top/scan_report.tcl
