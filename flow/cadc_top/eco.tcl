# ECO on the routed top: clock groups trimmed, then the last timing and electrical misses repaired
#
# Reads the routed database with the flow's constraints read afresh and the
# parasitics that eco_extract.tcl wrote from it. Levels the tile pins, trims the
# clock groups by swapping their delay cells, repairs slew, capacitance, setup
# and hold, and routes again only the nets whose pins were touched. Cells that
# repair leaves alone are locked, so the detailed placer moves only new and
# resized cells. Writes 6_1_fill.odb of the ECO variant, from which the flow
# makes the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(CADC_HOME)/flow/cadc_top/wire_rc.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_balance.tcl
source $::env(CADC_HOME)/flow/cadc_top/scan_mode.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_sinks.tcl
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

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

# Master and location of every cell, by name. A delay cell that a trim took
# out and put back keeps its name and master, so its place tells it apart.
proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc masters { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [cell_state $inst]
  }
  return $found
}

# The detailed placer leaves a new cell in the orientation it was made with,
# and a delay cell made at its chain's root stood flipped against its row,
# with its VDD pin on the VSS rail (PSM-0069). setOrient turns the cell about
# its origin, so the cell is put back on its row after it.
proc orient_to_row { inst } {
  lassign [$inst getLocation] x y
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if { $row_y == $y } {
      if { [$inst getOrient] ne [$row getOrient] } {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
      }
      return
    }
  }
  utl::error FLW 929 "[$inst getName] stands in no row."
}

# Cells that are new, moved or of another master since SINCE are the only ones the
# detailed placer may move. Returns them. The bank registers beside the SRAM
# pins are FIRM, and one that repair sized up must move too, or it overlaps its
# neighbours. It keeps its status after the move.
proc place_touched { since } {
  set touched {}
  set locked {}
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if { ![dict exists $since $name] || [dict get $since $name] ne [cell_state $inst] } {
      lappend touched $inst
      if { $status eq "FIRM" || $status eq "LOCKED" } {
        lappend held $inst $status
        $inst setPlacementStatus PLACED
      }
    } elseif { $status eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $touched {
    orient_to_row $inst
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  return $touched
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in_$corner.spef
}
set_propagated_clock [all_clocks]
report_state "Routed layout"
report_clocks

set before [masters]
remove_fillers
source $::env(FASTROUTE_TCL)

# The ECO's global routing sees the whole capacity of every layer. With the
# flow's adjustments, the channels between the SRAMs read full, and a
# die-crossing net that the ECO routed again went round through a channel
# 800 um away (567 fF where the flow's route had 126 fF). The nets routed
# again are a few hundred, and the detailed router finds them room.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental

# scan_mode drivers, where the layout was routed without them
scan_mode::drive

# Clock groups
foreach pin {clk ring_clk} {
  clock_balance::level [clock_groups::tile_pin_drivers $pin] {} trim
}
clock_balance::trim [clock_groups::find]

# SRAM clock pins against their tiles' pins, in the four-lane top
set sram_clock [expr { [info exists ::env(CADC_SRAM_CLOCK)] && $::env(CADC_SRAM_CLOCK) }]
if { $sram_clock } {
  source $::env(CADC_HOME)/flow/cadc_top/sram_clock.tcl
  sram_clock::trim
}

# Clock pins at the far end of a tree wire
# The sign-off limit is 150 ps at typical, and the slow edge is the slower.
clock_sinks::buffer [clock_sinks::slow_pins 0.15]

# Hold cells that now cost setup
# The flow's hold repair worked on the clock balance of its estimates, which the
# routed clocks no longer keep, and some of its delay cells sit at the drivers of
# die-crossing nets. Those whose path now misses setup become plain buffers, and
# hold repair below puts back what the routed clocks need, at the loads that
# need it. remove_buffers would be the cleaner edit, but in an incremental global
# route it stops on GRT-0703.
set setup_margin [expr { [info exists ::env(CADC_ECO_MARGIN)] ? $::env(CADC_ECO_MARGIN) : 0.03 }]
set hold_cells 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    set slack [get_property [sta::find_pin "[$inst getName]/X"] slack_max]
    if { $slack ne "INF" && $slack < $setup_margin } {
      replace_cell [$inst getName] sg13g2_buf_4
      incr hold_cells
    }
  }
}
utl::info FLW 990 "ECO: $hold_cells hold cells on paths that miss setup made plain buffers."

# Repair
# Nets that repair changes get a placement estimate, and the others keep their
# extraction. Left without an estimate, they read as wire-load models
# (EST-0027), and repair put in long-wire buffers whose routed nets then broke
# the slew and capacitance limits. The parasitics are extracted here, so
# repair_design takes no margin: with the flow's, it touched 193 nets, and
# several of those that cross the SRAM rows came back from the router three
# to four times as long, round through a far channel. The timing margins are
# those of the flow's own repair, unless CADC_ECO_MARGIN sets both.
#
# Setup repair swaps no pins. On the fourth layout a swap was taken for at
# least 0.221 ns on its estimate and gave 0.113 ns once its nets were routed
# again, so the path stayed 4 ps short. Sizing up the inverter at the head of
# the same path instead gave 0.544 ns after routing.
est::set_parasitics_src placement
set margin $setup_margin
repair_design -slew_margin 0 -cap_margin 0 -verbose

# Slew and capacitance that repair leaves
# repair_design buffers a net on its own estimate of the wire, and a routed
# net that crosses an SRAM row is longer than that. On the fifth layout it
# found two such nets and changed neither (a feeder gate at 2.52 ns of slew, a
# bank's read register at 356 fF). The driver of each net still over a limit
# gets a buffer beside it, which takes the routed wire. Clock nets are left to
# the clock steps above.
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set slow_nets {}
foreach line [split $violators "\n"] {
  if { ![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
    continue
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 988 "ECO: no instance $inst_name for the violation at $inst_name/$pin_name."
  }
  set net [[$inst findITerm $pin_name] getNet]
  if { [$net getSigType] ne "CLOCK" && [$net getFirstOutput] ne "NULL" } {
    dict set slow_nets [$net getName] $net
  }
}
set count 0
foreach net [dict values $slow_nets] {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [expr { double($x) / $dbu_per_um }] [expr { double($y) / $dbu_per_um }]] \
    -buffer_name eco_wire_buffer_$count -net_name eco_wire_net_$count
  incr count
}
utl::info FLW 985 "ECO: [dict size $slow_nets] nets over the slew or capacitance limit after repair get a buffer at their driver."
repair_timing -setup -setup_margin $margin -skip_pin_swap -verbose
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

# Rerouted long nets can break the antenna rules again, so antenna repair and
# routing repeat until they hold.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
source $::env(CADC_HOME)/flow/common/supplies.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after the ECO, with fresh parasitics
# Extraction rewrites the wires and drops the router's minimum-area patches, so
# it comes after the database is written.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/eco_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}
report_state "After the ECO"
report_clocks
if { $sram_clock } {
  sram_clock::report
}
utl::info FLW 993 "ECO finished."
