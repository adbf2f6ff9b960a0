# ECO on the routed top: the last setup and hold misses, repaired on the final layout
#
# Reads the routed database of the base run, repairs timing with extracted
# parasitics, and routes again only the nets whose pins were touched. Cells
# that repair leaves alone are locked, so the detailed placer moves only new
# and resized cells. Writes 6_1_fill.odb of the eco run, from which the flow
# makes the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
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

extract_both
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Repair
# The margins are those of the flow's own repair, unless CADC_ECO_MARGIN sets both.
set margin [expr { [info exists ::env(CADC_ECO_MARGIN)] ? $::env(CADC_ECO_MARGIN) : 0.02 }]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $margin -verbose
repair_timing -hold -hold_margin $margin -verbose

# New and resized cells are the only ones the detailed placer may move.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    lappend touched $inst
    $inst setPlacementStatus PLACED
  } elseif { [lindex [dict get $before $name] 0] ne $master } {
    lappend touched $inst
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 990 "ECO: [llength $touched] new or resized cells."
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}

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
utl::info FLW 991 "ECO: [dict size $nets] nets to route again."
source $::env(CADC_HOME)/flow/common/supplies.tcl
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
source $::env(CADC_HOME)/flow/common/supplies.tcl

# Timing after the ECO, with fresh parasitics
extract_both
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
