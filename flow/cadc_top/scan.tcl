# Scan chains of the top, stitched by location after global placement
#
# Chains 4 to 6 take the top's core registers in three bands, south to north, each
# walked west to east. Chain 7 takes the top's ring registers: it leaves tile 3 at
# its scan_out[4], runs to the west strip and snakes back east to scan_out[7].
# Chains 0 to 3 and the tile part of chain 7 are wired in the RTL and only traced here.

source $::env(CADC_HOME)/flow/common/scan.tcl

# Synchronizer stages shift as neighbours, first stage ahead, so no chain ends on
# a first stage. The second stage of a level synchronizer keeps the output name q.
set sync_rules {
  {*sync_stage1* {sync_stage1 q}}
  {*release_stage1* {release_stage1 release_stage2}}
}
set column_width 60.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set enable_net [scan::input_net $block scan_en]

# Clock domain of a register: the core tree starts at the clock mux, whose
# functional input is clk, and the ring tree at the ring_clk port.
proc top_clock_domain { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan::driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_mux2_* $master] } {
      return clk
    } elseif { [scan::matches $master [concat $scan::buffer_masters $scan::inverter_masters]] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 940 "Clock of [[$iterm getInst] getName] has no known root."
}

set core_flops {}
set ring_flops {}
foreach inst [scan::scan_flops $block] {
  switch [top_clock_domain [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
  }
}
utl::info FLW 941 "Top scan flops: [llength $core_flops] on clk, [llength $ring_flops] on ring_clk."

# Synchronizer stages side by side
# Global placement pulls a first stage toward its source in the other domain,
# and on the fourth layout it left u_core_ready_sync's first stage 850 um from
# its second. Each first stage is put beside its second stage before the chains
# are ordered, and detailed placement legalizes it.
set farthest 0.0
set moved 0
foreach unit [scan::sync_units [concat $core_flops $ring_flops] $sync_rules] {
  if { [llength $unit] != 2 } {
    continue
  }
  lassign $unit first second
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] x y
  set farthest [expr { max($farthest, (abs($first_x - $x) + abs($first_y - $y)) / double($dbu)) }]
  $first setOrient [$second getOrient]
  $first setLocation [expr { $x + [[$second getMaster] getWidth] }] $y
  incr moved
}
utl::info FLW 986 [format "%d synchronizer first stages put beside their second, the farthest %.1f um away." $moved $farthest]

# Core chains 4 to 6
set units [scan::sync_units $core_flops $sync_rules]
set bands [scan::bands $units 3]
set chain 4
foreach band $bands {
  set flops {}
  foreach unit [scan::order_units $band [expr { round($column_width * $dbu) }] [$core xMin]] {
    lappend flops {*}$unit
  }
  scan::connect_chain $block $flops "scan_in\[$chain\]" "scan_out\[$chain\]" $enable_net
  utl::info FLW 942 "Chain $chain: [llength $flops] flops."
  incr chain
}

# Ring chain 7, spliced in after tile 3. The RTL drives scan_out[7] straight from the
# tile pin, so the flops go between that net and the port (or its port buffer).
set tile_out [[$block findInst u_tile3] findITerm "scan_out\[4\]"]
set net [$tile_out getNet]
set units [scan::sync_units $ring_flops $sync_rules]
set ring_order {}
foreach unit [scan::order_units $units [expr { round($column_width * $dbu) }] [$core xMin]] {
  lappend ring_order {*}$unit
}

set port [$block findBTerm "scan_out\[7\]"]
set port_net [$port getNet]
set port_driver [scan::driver $port_net]
if { $port_driver ne "NULL" && [scan::matches [[[$port_driver getInst] getMaster] getName] $scan::buffer_masters] } {
  set port_input [[$port_driver getInst] findITerm A]
} else {
  set port_input $port
}
if { [$port_input getNet] ne $net } {
  utl::error FLW 943 "scan_out\[7\] is not fed by u_tile3 scan_out\[4\] before stitching."
}

foreach inst $ring_order {
  [$inst findITerm SCD] connect $net
  [$inst findITerm SCE] connect $enable_net
  set net [scan::output_net $block [$inst findITerm Q]]
}
$port_input disconnect
$port_input connect $net
utl::info FLW 944 "Chain 7: [llength $ring_order] top flops after u_tile3."

# Every scan port that placement left without a buffer gets one at its pin.
for { set chain 0 } { $chain < 8 } { incr chain } {
  scan::buffer_input $block "scan_in\[$chain\]" sg13g2_buf_4
  scan::buffer_output $block "scan_out\[$chain\]" sg13g2_buf_4
}

# Chain lists and hops through the tiles
source $::env(CADC_HOME)/flow/cadc_top/scan_report.tcl

# Port and repair buffers from placement join the grid too.
source $::env(CADC_HOME)/flow/common/supplies.tcl
