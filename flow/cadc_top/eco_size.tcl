# ECO, last pass: drivers that the ECO's own routes leave over a limit, sized up
#
# A net that the ECO routed again can come back from the router round through a
# far channel across an SRAM row, longer than any estimate, and only the
# extraction after the ECO shows it. A second full round moved other nets the same
# way and left setup at -0.549 ns. This pass changes only the driver of each
# signal net still over its slew or capacitance limit, to the next size of the same
# cell, which keeps every net's pins, and routes only the nets of those drivers
# again. With nothing over a limit it leaves the ECO's database as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(CADC_HOME)/flow/cadc_top/wire_rc.tcl
source $::env(CADC_HOME)/flow/cadc_top/eco_steps.tcl
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}
set_propagated_clock [all_clocks]
report_state "ECO layout"

# Drivers of signal nets over a limit
set drivers {}
foreach net [dict values [signal_nets_over_limits]] {
  set driver [[$net getFirstOutput] getInst]
  dict set drivers [$driver getName] $driver
}

# Next size of the same cell: sg13g2_buf_1 becomes sg13g2_buf_2, and so on.
proc next_size { master } {
  if { ![regexp {^(.*)_([0-9]+)$} $master -> family size] } {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if { $bigger > $size && [[ord::get_db] findMaster ${family}_$bigger] ne "NULL" } {
      return ${family}_$bigger
    }
  }
  return ""
}

if { [dict size $drivers] == 0 } {
  utl::info FLW 965 "ECO sizing: no signal net over a limit, the ECO's database stands."
  exit
}

set before [masters]
start_edit
foreach driver [dict values $drivers] {
  set master [[$driver getMaster] getName]
  set larger [next_size $master]
  if { $larger eq "" } {
    utl::error FLW 964 "ECO sizing: [$driver getName] ($master) has no larger size."
  }
  utl::info FLW 962 "ECO sizing: [$driver getName] from $master to $larger."
  replace_cell [$driver getName] $larger
}
set touched [place_touched $before]
route_again $touched 5_eco_size
write_and_extract
report_state "After sizing"
utl::info FLW 965 "ECO sizing finished."
