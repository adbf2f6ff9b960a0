# Deliberate test fault for the scan flush check, sourced on a copy of the
# tile's database. It swaps the scan inputs of the 100th flop of chain 1 and
# the 200th flop of chain 2, so each chain goes on in the other from there.

proc chain_flop { path start position } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set index [lsearch -exact [lmap line $lines { lindex [split $line] 1 }] $start]
  if { $index < 0 } {
    error "no chain from $start in $path"
  }
  return [string trim [lindex $lines [expr { $index + $position }]]]
}

set block [ord::get_db_block]
set first [$block findInst [chain_flop $env(CADC_SCAN_CHAINS) {scan_in[1]} 100]]
set second [$block findInst [chain_flop $env(CADC_SCAN_CHAINS) {scan_in[2]} 200]]
set first_pin [$first findITerm SCD]
set second_pin [$second findITerm SCD]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "Fault: scan inputs of [$first getName] and [$second getName] swapped"
