# After the tree: each group delayed to its arrival, then the constraints again and repair

source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl
source $::env(CADC_HOME)/flow/common/clock_delay.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set plan [geometry::compute]

# Clock latency of a tile pin in its slow view, the mean of the shortest and
# longest path to its registers
proc tile_latency { pin } {
  set lib ""
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    if { [string match *cadc_tile_slow.lib $path] } {
      set lib $path
    }
  }
  if { $lib eq "" } {
    utl::error FLW 975 "The tile's slow view is not among ADDITIONAL_SLOW_LIBS."
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr { $start + 4 }]]
  set values [regexp -all -inline \
    {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    [string range $text $start $end]]
  if { $start < 0 || [llength $values] != 4 } {
    utl::error FLW 976 "No clock tree paths for $pin in $lib."
  }
  return [expr { ([lindex $values 1] + [lindex $values 3]) / 2.0 }]
}

proc group_pins { net_name } {
  set pins {}
  foreach name [dict get $::cadc_clock_sinks $net_name] {
    set pin [sta::find_pin $name]
    if { $pin eq "" || $pin eq "NULL" } {
      utl::error FLW 977 "Clock sink $name is not in the timing graph."
    }
    lappend pins $pin
  }
  return $pins
}

# Targets
# Registers, top and tile alike, meet at one arrival. A tile's pins come early by
# the tile's own latency, and the SRAMs' clock pins are level with the tiles'.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

set offsets [dict create tiles [tile_latency clk] sram_a [tile_latency clk] \
  sram_b [tile_latency clk] ring_tiles [tile_latency ring_clk]]
set target 0.0
foreach entry $::cadc_clock_roots {
  lassign $entry domain group root net_name
  set offset [expr { [dict exists $offsets $group] ? [dict get $offsets $group] : 0.0 }]
  set arrival [clock_delay::mean_arrival [group_pins $net_name]]
  utl::info FLW 978 [format "%s: mean arrival %.3f ns at slow, %.3f ns at its registers." \
    $net_name $arrival [expr { $arrival + $offset }]]
  set target [expr { max($target, $arrival + $offset) }]
}

# Delay cells go ahead of each group's root, next to it in the west strip.
foreach entry $::cadc_clock_roots {
  lassign $entry domain group root net_name
  set offset [expr { [dict exists $offsets $group] ? [dict get $offsets $group] : 0.0 }]
  set root_inst [$block findInst $root]
  set input [$root_inst findITerm A]
  lassign [$root_inst getLocation] x y
  clock_delay::insert [$input getNet] [list $input] [group_pins $net_name] \
    [expr { $target - $offset }] ${root}_delay [expr { $x / double($dbu) - 30.0 }] [expr { $y / double($dbu) }]
}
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
