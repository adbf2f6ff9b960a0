# After the tree: SRAM clocks, the ring delay, then the constraints again and repair

source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl

set block [ord::get_db_block]
set plan [geometry::compute]

proc place_near { inst x y } {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Clock pins of the registers of each domain, macros left out. all_registers
# follows ring_clk through the clock mux whatever scan_mode holds, so the ring
# domain is what ring_clk reaches and clk does not.
proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean clock arrival at slow over a list of pins
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# SRAM clocks
# Each tile's four banks hang on the net of that tile's clock pin, through one
# buffer in strip A above the middle channel. They see the clock 0.3 to 0.6 ns
# after the tile's pin at slow, still ahead of the registers.
lassign [dict get $plan tile_size] tile_width tile_height
lassign [dict get $plan strip_a] strip_bottom strip_top
foreach entry $::cadc_sram_clock_pins {
  lassign $entry name -
  regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
  dict lappend banks_of_tile [expr { $bank / 4 }] $name
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {tile names} $banks_of_tile {
  set tile_net [[[$block findInst u_tile$tile] findITerm clk] getNet]
  set net [odb::dbNet_create $block sram_clock_$tile]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$tile]
  [$buffer findITerm A] connect $tile_net
  [$buffer findITerm X] connect $net
  lassign [lindex [dict get $plan tiles] $tile] tile_x -
  place_near $buffer [expr { $tile_x + $tile_width / 2 }] [expr { ($strip_bottom + $strip_top) / 2 }]
  foreach name $names {
    [[$block findInst $name] findITerm A_CLK] connect $net
  }
}
source $::env(CADC_HOME)/flow/common/supplies.tcl

# Ring delay
# In shift the core tree runs from ring_clk through the mux, so the ring
# registers must see ring_clk at the core registers' arrival, or the crossings
# fail hold. Delay cells go ahead of ring_clock_root until the ring registers'
# mean arrival at slow is within half a cell of the core registers'.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set root [$block findInst ring_clock_root]
set root_box [$root getBBox]
set core_pins [register_clock_pins clk]
set core_set {}
foreach pin $core_pins {
  dict set core_set $pin 1
}
set ring_pins {}
foreach pin [register_clock_pins ring_clk] {
  if { ![dict exists $core_set $pin] } {
    lappend ring_pins $pin
  }
}
set core_arrival [mean_arrival $core_pins]
set ring_arrival [mean_arrival $ring_pins]
utl::info FLW 972 [format "Mean arrival at slow: core %.3f ns, ring %.3f ns." $core_arrival $ring_arrival]
# The first step is an estimate of one delay cell at slow, later ones are measured.
set added 0
set step 0.64
while { $added < 12 } {
  set gap [expr { $core_arrival - $ring_arrival }]
  if { $gap <= $step / 2 } {
    break
  }
  set input [$root findITerm A]
  set upstream [$input getNet]
  set net [odb::dbNet_create $block ring_clock_delay_$added]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $block $delay_master ring_clock_delay_cell_$added]
  $input disconnect
  [$cell findITerm A] connect $upstream
  [$cell findITerm X] connect $net
  $input connect $net
  $cell setLocation [expr { [$root_box xMax] + $added * 3 * 480 }] [$root_box yMin]
  $cell setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
  set before $ring_arrival
  set ring_arrival [mean_arrival $ring_pins]
  set step [expr { $ring_arrival - $before }]
}
utl::info FLW 973 [format "Delay cells ahead of the ring tree: %d, ring mean arrival %.3f ns against %.3f ns." \
  $added $ring_arrival $core_arrival]
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement

# Constraints again
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CADC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(CADC_HOME)/flow/common/supplies.tcl
