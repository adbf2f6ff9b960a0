# Steps that the ECO and its sizing pass share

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

# Fillers out and an incremental global route opened
# The ECO's global routing sees the whole capacity of every layer. With the
# flow's adjustments, the channels between the SRAMs read full, and a
# die-crossing net that the ECO routed again went round through a channel
# 800 um away (567 fF where the flow's route had 126 fF). The nets routed
# again are a few hundred, and the detailed router finds them room.
proc start_edit { } {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -start_incremental
}

# Signal nets over a slew or capacitance limit, by name
proc signal_nets_over_limits { } {
  set block [ord::get_db_block]
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  set nets {}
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
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Nets on the touched cells lose their wires and are routed again. STEM names
# the router's reports.
proc route_again { touched stem } {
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
  utl::info FLW 991 "$stem: [llength $touched] new or resized cells, [dict size $nets] nets to route again."
  source $::env(CADC_HOME)/flow/common/supplies.tcl
  global_route -end_incremental

  # Rerouted long nets can break the antenna rules again, so antenna repair and
  # routing repeat until they hold.
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
}

# Fillers back, the database written, and parasitics extracted afresh at both
# corners and read for the report that follows
proc write_and_extract { } {
  filler_placement $::env(FILL_CELLS)
  source $::env(CADC_HOME)/flow/common/supplies.tcl

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  # Extraction rewrites the wires and drops the router's minimum-area patches, so
  # it comes after the database is written.
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}
