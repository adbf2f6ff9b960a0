# ECO on the routed top: clock groups trimmed, then the last timing and electrical misses repaired
#
# Reads the routed database with the flow's constraints read afresh. The router
# cannot read a routed database back (see below), so the layout is routed again
# in full along its global routes. On that layout's extracted parasitics the
# clock groups are trimmed by swapping their delay cells, and slew, capacitance,
# setup and hold are repaired. The nets it touched are routed again in the same
# session. Cells that repair leaves alone are locked, so the detailed placer
# moves only new and resized cells. Writes 6_1_fill.odb of the ECO variant, from
# which the flow makes the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_balance.tcl
source $::env(CADC_HOME)/flow/cadc_top/scan_mode.tcl
set block [ord::get_db_block]

# Parasitics
# The platform's rules hold one nominal model. Sign-off scales its capacitance
# by 1.12 at slow and 0.88 at fast, and so do we.
proc extract_corner { corner factor } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef $::env(RESULTS_DIR)/eco_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}

proc extract_both { } {
  define_process_corner -ext_model_index 0 X
  extract_corner slow 1.12
  extract_corner fast 0.88
}

proc report_state { label } {
  puts "\n== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

proc report_clocks { } {
  foreach group [clock_groups::find] {
    utl::info FLW 992 [format "%s: mean arrival %.3f ns at slow." [dict get $group name] \
      [clock_balance::mean [dict get $group pins]]]
  }
}

# Cells that are new or of another master since SINCE are the only ones the
# detailed placer may move. Returns them.
proc place_touched { since } {
  set touched {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $since $name] || [dict get $since $name] ne [[$inst getMaster] getName] } {
      lappend touched $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $touched
}

proc masters { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Routes what has no wires yet, then repeats antenna repair and routing until
# the antenna rules hold, since rerouted long nets can break them again.
proc route_open_nets { } {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  detailed_route {*}$arguments
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$arguments
  }
}

extract_both
set_propagated_clock [all_clocks]
report_state "Routed layout"
report_clocks

# scan_mode drivers, where the layout was routed without them
set before [masters]
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(CADC_HOME)/flow/cadc_top/route_layers.tcl
global_route -start_incremental
scan_mode::drive
set touched [place_touched $before]
utl::info FLW 990 "ECO: [llength $touched] new cells on scan_mode."
source $::env(CADC_HOME)/flow/common/supplies.tcl
global_route -end_incremental

# Routing again
# The router ends a wire at a macro or die pin with a zero extension. Read back
# from the database in a new session, a turn next to such a point is lost and
# two segments come out as one diagonal wire (DRT-1010, on 124 nets of the second
# layout). With only those nets cleared, it read the rest with 190,000
# violations. So every signal wire goes, and the router lays them again along
# their global routes. Within one session it reads its own wires without fault.
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { ![$net isSpecial] && $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 994 "ECO: wires of all $cleared routed signal nets cleared."
route_open_nets
extract_both
report_state "Routed again"
report_clocks

# Clock groups
# Trimmed on the layout as routed now: trimmed before the routing above, the
# SRAM clock pins of the second layout ended 0.1 ns after their tile's pin.
set before [masters]
global_route -start_incremental
foreach pin {clk ring_clk} {
  clock_balance::level [clock_groups::tile_pin_drivers $pin] {} trim
}
clock_balance::trim [clock_groups::find]

# Repair
# The margins are those of the flow's own repair, unless CADC_ECO_MARGIN sets both.
set margin [expr { [info exists ::env(CADC_ECO_MARGIN)] ? $::env(CADC_ECO_MARGIN) : 0.03 }]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $margin -verbose
repair_timing -hold -hold_margin $margin -verbose
report_state "Repaired, before routing"
set touched [place_touched $before]

# Nets on touched cells lose their wires and are routed again.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "ECO: [llength $touched] new or resized cells, [dict size $nets] nets to route again."
source $::env(CADC_HOME)/flow/common/supplies.tcl
global_route -end_incremental
route_open_nets

filler_placement $::env(FILL_CELLS)
source $::env(CADC_HOME)/flow/common/supplies.tcl

# Timing after the ECO, with fresh parasitics
extract_both
report_state "After the ECO"
report_clocks

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 993 "ECO finished."
