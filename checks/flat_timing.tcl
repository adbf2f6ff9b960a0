# Flat session: the top with its tiles expanded from their netlist, one mode at one corner

source [file join [file dirname [info script]] flat_common.tcl]

# Design
read_libraries [list cells_$::corner sram_$::corner]
read_verilog $::input(tile_v)
read_verilog $::input(top_v)
link_design cadc_top
set tiles [tile_instances]
puts "tiles: [llength $tiles] ([join [lmap tile $tiles { get_full_name $tile }] {, }])"

# Parasitics
# The tile's SPEF is read once for each instance, under that instance's path.
# The top's nets end at the tiles' pins, where the two levels join.
restore_diodes $::input(top_spef)
read_spef $::input(top_spef)
foreach tile $tiles {
  restore_diodes $::input(tile_spef) [get_full_name $tile]/
  read_spef -path [get_full_name $tile] $::input(tile_spef)
}

read_constraints
if { $::fault ne "" } {
  source $::fault
}

# Figures
write_summary $::out/summary.txt
set report $::out/timing.rpt
report_parasitic_annotation > $report
report_clock_properties >> $report
report_wns -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report

# Worst paths overall and across a tile boundary
proc heading { file title } {
  set channel [open $file a]
  puts $channel "\n== $title"
  close $channel
}

set fields {input_pin slew capacitance fanout}
set boundary_pins {}
foreach tile $tiles {
  foreach pin [get_pins [get_full_name $tile]/*] {
    if { [get_name [$pin port]] ni {clk ring_clk} } {
      lappend boundary_pins $pin
    }
  }
}
set boundary [open $::out/boundary.tsv w]
foreach {check side} {setup max hold min} {
  heading $report "Worst $check paths"
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields $fields -digits 3 >> $report
  heading $report "Worst $check paths through a tile pin"
  report_checks -path_delay $side -through $boundary_pins -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
  set ends [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 5 -sort_by_slack]
  foreach end $ends {
    puts $boundary [join [list $check [format %.4f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"]
  }
}
close $boundary

# Clock arrivals for clock-check-top
if { $::corner eq "slow" } {
  source [file join [file dirname [info script]] clock_check_top.tcl]
}

# Tile pins for model-check, last since it restates the port budgets
write_tile_pins $::out/pins.tsv

set done [open $::out/done w]
close $done
