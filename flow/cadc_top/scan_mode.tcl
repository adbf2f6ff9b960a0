# Drivers on scan_mode
#
# Case analysis holds scan_mode in the flow, so neither port buffering nor repair
# touches its net. From the port's buf_2 it ran 3.8 mm to the four tiles, whose
# pins take 0.14 pF each, and left 3.07 ns of slew at global routing and 4.29 ns
# once the router's diodes were on it. A buffer beside the port drives the net,
# and one beside each tile drives that tile's pin.

namespace eval scan_mode {}

proc scan_mode::beside { iterm master_name name x y } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set driven [odb::dbNet_create $block ${name}_net]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $iterm disconnect
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $driven
  $iterm connect $driven
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Puts the drivers in, unless the layout has them already
proc scan_mode::drive { } {
  set block [ord::get_db_block]
  if { [$block findInst scan_mode_driver] ne "NULL" } {
    return
  }
  set dbu [$block getDefUnits]
  set port [$block findBTerm scan_mode]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_mode_driver]
  set trunk [odb::dbNet_create $block scan_mode_trunk]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$driver findITerm A] connect $port_net
  [$driver findITerm X] connect $trunk
  $driver setLocation [expr { [$port_box xMax] + round(20 * $dbu) }] [$port_box yMin]
  $driver setPlacementStatus PLACED
  set tiles 0
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set box [$iterm getBBox]
      scan_mode::beside $iterm sg13g2_buf_4 "[$inst getName]_scan_mode_driver" \
        [expr { [$box xMin] - round(10 * $dbu) }] [$box yMin]
      incr tiles
    }
  }
  utl::info FLW 961 "scan_mode driven from its port and beside $tiles tile pins."
}
