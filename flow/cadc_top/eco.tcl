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
source $::env(CADC_HOME)/flow/cadc_top/eco_steps.tcl
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in_$corner.spef
}
set_propagated_clock [all_clocks]
report_state "Routed layout"
report_clocks

set before [masters]
start_edit

# scan_mode drivers, where the layout was routed without them
scan_mode::drive

# Clock groups
foreach pin {clk ring_clk} {
  clock_balance::level [clock_groups::tile_pin_drivers $pin] {} trim
}
clock_balance::trim [clock_groups::find]

# SRAM clock pins against their tiles' pins
source $::env(CADC_HOME)/flow/cadc_top/sram_clock.tcl
sram_clock::trim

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
# The SRAMs are clocked level with their tiles, and with a margin of 0.03 ns
# the four-lane top's third layout missed hold at three SRAM data pins by
# 0.008 ns at sign-off, so the ECO repairs to 0.05 ns.
set setup_margin 0.05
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
# to four times as long, round through a far channel.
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
set slow_nets [signal_nets_over_limits]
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

route_again $touched 5_eco

# Timing after the ECO, with fresh parasitics
write_and_extract
report_state "After the ECO"
report_clocks
sram_clock::report
utl::info FLW 993 "ECO finished."
