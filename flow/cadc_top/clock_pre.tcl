# Before the tree: clock sinks in groups by strip, each behind a root buffer in the west strip

source $::env(CADC_HOME)/flow/cadc_top/wire_rc.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set plan [geometry::compute]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

# Core sinks hang on the clock mux's output, ring sinks on the ring_clk port.
# The mux's ring_clk input stays on the port.
set mux [$block findInst u_clock_mux.u_mux]
set core_net [[$mux findITerm X] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]

# Clock mux output
# The mux (a sg13g2_mux2_2) drove the net to the group roots and its first
# wire buffer 980 um away, 386 fF at 1.23 ns of slew, and the mux and that
# buffer took 1.57 ns of the insertion. A buf_16 beside the mux takes the net.
set mux_driver [odb::dbInst_create $block $root_master clock_mux_driver]
set mux_output [odb::dbNet_create $block clock_mux_output]
$mux_output setSigType CLOCK
set mux_pin [$mux findITerm X]
$mux_pin disconnect
$mux_pin connect $mux_output
[$mux_driver findITerm A] connect $mux_output
[$mux_driver findITerm X] connect $core_net
lassign [$mux getLocation] mux_x mux_y
$mux_driver setLocation [expr { $mux_x + [[$mux getMaster] getWidth] }] $mux_y
$mux_driver setPlacementStatus PLACED

set ::cadc_clock_roots {}
foreach {domain net prefix} [list core $core_net clock ring $ring_net ring_clock] {
  set members {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getInst] eq $mux || [$iterm getInst] eq $mux_driver } {
      continue
    }
    dict lappend members [clock_groups::of_inst [$iterm getInst] $domain $plan] $iterm
  }
  dict for {group iterms} $members {
    set group_net [odb::dbNet_create $block ${prefix}_$group]
    $group_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $group_net
    }
    set root [odb::dbInst_create $block $root_master ${prefix}_root_$group]
    [$root findITerm A] connect $net
    [$root findITerm X] connect $group_net
    lassign [clock_groups::root_location $group $plan] x y
    $root setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $root setPlacementStatus PLACED
    lappend ::cadc_clock_roots [list $domain $group ${prefix}_root_$group ${prefix}_$group]
    utl::info FLW 970 "Clock group ${prefix}_$group: [llength $iterms] sinks."
  }
}
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement

# The tree is built below the group roots only, so the nets from the mux and
# the port to the roots stay as they are.
set group_nets {}
foreach entry $::cadc_clock_roots {
  lappend group_nets [lindex $entry 3]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $group_nets]]
