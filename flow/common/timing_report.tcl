# Setup and hold of a database at each corner, with the worst paths
#   CADC_TIMING_DB    database
#   CADC_TIMING_SDC   constraints
#   SLOW_LIB_FILES, FAST_LIB_FILES
#   CADC_TIMING_OUT   report file
#   CADC_TIMING_TREE  1 once the clock tree is built (optional)
#   CADC_TIMING_SPEF  extracted parasitics in place of the placement estimate (optional)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CADC_TIMING_DB)
set tree [expr { [info exists ::env(CADC_TIMING_TREE)] && $::env(CADC_TIMING_TREE) }]
if { $tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(CADC_TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $tree } {
  set_propagated_clock [all_clocks]
}
set parasitics "placement parasitics"
if { [info exists ::env(CADC_TIMING_SPEF)] && $::env(CADC_TIMING_SPEF) ne "" } {
  read_spef $::env(CADC_TIMING_SPEF)
  set parasitics "extracted parasitics, typical RC at both corners"
} else {
  estimate_parasitics -placement
}

set out $::env(CADC_TIMING_OUT)
set fields {input_pin slew capacitance fanout}

# Setup counts at slow and hold at fast, so the totals over both scenes are
# the corners' own.
sta::redirect_file_begin $out
puts "Database $::env(CADC_TIMING_DB)"
puts "Constraints $::env(CADC_TIMING_SDC), $parasitics, [expr { $tree ? "propagated" : "ideal" }] clocks"
puts "\n== Setup (slow) and hold (fast)"
report_wns -max
report_tns -max
report_worst_slack -max
report_wns -min
report_tns -min
report_worst_slack -min

if { $tree } {
  foreach scene {slow fast} {
    puts "\n== Clock latency, $scene"
    report_clock_latency -scenes $scene -digits 3
  }

  # Registers and macro clock pins apart, since a hardened block's pin is
  # meant to be early by its own insertion.
  # all_registers follows a clock through a clock mux whatever its select
  # holds, so each pin counts for the first clock that reaches it.
  puts "\n== Clock arrival at the slow corner, registers and macro pins"
  set seen {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if { [dict exists $seen $pin] } {
        continue
      }
      dict set seen $pin 1
      set time [get_property $pin arrival_max_rise]
      if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        puts [format "%-10s %-48s %.3f" $name [get_full_name $pin] $time]
      } else {
        lappend times $time
      }
    }
    if { [llength $times] > 0 } {
      set times [lsort -real $times]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts [format "%-10s %d registers: min %.3f, mean %.3f, max %.3f ns" $name [llength $times] \
        [lindex $times 0] $mean [lindex $times end]]
    }
  }
}

puts "\n== Worst setup endpoints, slow"
report_checks -scenes slow -path_delay max -group_path_count 30 -sort_by_slack -format end

puts "\n== Worst setup paths, slow"
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields $fields -digits 3

puts "\n== Worst hold paths, fast"
report_checks -scenes fast -path_delay min -group_path_count 3 -sort_by_slack -fields $fields -digits 3
sta::redirect_file_end
