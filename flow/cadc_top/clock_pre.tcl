# Before the tree: SRAM clock pins off the core tree, ring sinks behind a root of their own

set block [ord::get_db_block]

# SRAM clock pins
# The SRAMs are clocked as early as the tiles' clock pins, not at the registers'
# arrival, so the tree is built without them and they go onto the tiles'
# branches afterwards (clock.tcl).
set ::cadc_sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  lappend ::cadc_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 970 "SRAM clock pins held off the tree: [llength $::cadc_sram_clock_pins]."

# Ring sinks
# ring_clk feeds the ring registers, the tiles' ring_clk pins and the clock mux.
# The ring sinks move behind a buffer of their own, so that a delay can go ahead
# of it once the core tree's arrival is known. The mux input stays on the port.
set ring_net [[$block findBTerm ring_clk] getNet]
set mux [$block findInst u_clock_mux.u_mux]
set tree_net [odb::dbNet_create $block ring_clock_tree]
$tree_net setSigType CLOCK
set moved 0
foreach iterm [$ring_net getITerms] {
  if { [$iterm getInst] eq $mux } {
    continue
  }
  $iterm disconnect
  $iterm connect $tree_net
  incr moved
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ring_clock_root]
[$root findITerm A] connect $ring_net
[$root findITerm X] connect $tree_net
set mux_box [$mux getBBox]
$root setLocation [$mux_box xMax] [$mux_box yMin]
$root setPlacementStatus PLACED
source $::env(CADC_HOME)/flow/common/supplies.tcl
utl::info FLW 971 "Ring sinks behind ring_clock_root: $moved."
