# Setup and hold of a placed database at each corner, with the worst paths
#   CADC_TIMING_DB    database
#   CADC_TIMING_SDC   constraints
#   SLOW_LIB_FILES, FAST_LIB_FILES
#   CADC_TIMING_OUT   report file

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CADC_TIMING_DB)
read_sdc $::env(CADC_TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set out $::env(CADC_TIMING_OUT)
set fields {input_pin slew capacitance fanout}

# Setup counts at slow and hold at fast, so the totals over both scenes are
# the corners' own.
sta::redirect_file_begin $out
puts "Database $::env(CADC_TIMING_DB)"
puts "Constraints $::env(CADC_TIMING_SDC), placement parasitics"
puts "\n== Setup (slow) and hold (fast)"
report_wns -max
report_tns -max
report_worst_slack -max
report_wns -min
report_tns -min
report_worst_slack -min

puts "\n== Worst setup endpoints, slow"
report_checks -scenes slow -path_delay max -group_path_count 30 -sort_by_slack -format end

puts "\n== Worst setup paths, slow"
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields $fields -digits 3

puts "\n== Worst hold paths, fast"
report_checks -scenes fast -path_delay min -group_path_count 3 -sort_by_slack -fields $fields -digits 3
sta::redirect_file_end
