# Steps shared by the flat and the model sessions

proc read_libraries { names } {
  foreach name $names {
    read_liberty $::input($name)
  }
}

# Antenna diodes
# The final netlists leave out the physical-only cells, the antenna diodes
# among them, but the SPEF joins each diode's pin into the RC tree of its net.
# read_spef drops the node of a missing instance, which cuts the tree there
# and loses the wire beyond it (the tile net behind row_out_black[11] kept
# 0.068 pF of its 0.172 pF). So every instance of a cell with inputs alone
# that a SPEF connects and the netlist lacks is put back before the SPEF is
# read.
proc spef_to_sta { name } {
  set name [string map {\\. .} $name]
  return [regsub -all {(^|[^\\])/} $name {\1\\/}]
}

proc find_spef_object { command path name } {
  set name [spef_to_sta $name]
  foreach candidate [list $name [string map {\\[ [ \\] ]} $name]] {
    set found [$command -quiet $path$candidate]
    if { [llength $found] == 1 } {
      return $found
    }
  }
  return ""
}

proc input_only { cell } {
  if { ![info exists ::input_only($cell)] } {
    set library_cell [get_lib_cells -quiet */$cell]
    set ::input_only($cell) [expr { [llength $library_cell] == 1
      && [llength [get_lib_pins -quiet -of_objects $library_cell -filter "direction != input"]] == 0 }]
  }
  return $::input_only($cell)
}

proc spef_diodes { spef } {
  if { [info exists ::spef_diodes($spef)] } {
    return $::spef_diodes($spef)
  }
  set names {}
  set net ""
  set candidates {}
  set channel [open $spef r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\*([0-9]+) (\S+)$} $line -> index name] } {
      dict set names *$index $name
    } elseif { [regexp {^\*D_NET (\S+) } $line -> net] } {
      if { [dict exists $names $net] } {
        set net [dict get $names $net]
      }
    } elseif { [regexp {^\*I (\S+):(\S+) I .*\*D (\S+)} $line -> instance port cell] && [input_only $cell] } {
      if { [dict exists $names $instance] } {
        set instance [dict get $names $instance]
      }
      lappend candidates [list $instance $port $cell $net]
    }
  }
  close $channel
  set ::spef_diodes($spef) $candidates
  return $candidates
}

proc restore_diodes { spef { path "" } } {
  set cells {}
  foreach entry [spef_diodes $spef] {
    lassign $entry instance port cell net
    if { [find_spef_object get_cells $path $instance] ne "" } {
      continue
    }
    set target [find_spef_object get_nets $path $net]
    if { $target eq "" } {
      error "$spef connects $instance to $net, which the netlist lacks"
    }
    set name $path[spef_to_sta $instance]
    make_instance $name [get_lib_cells */$cell]
    connect_pin $target $name/$port
    dict incr cells $cell
  }
  set counts [join [lmap {cell count} $cells { list $count $cell }] ", "]
  set level [expr { $path eq "" ? "the top" : [string trimright $path /] }]
  puts "diodes restored in $level: [expr { $counts eq "" ? "none" : $counts }]"
}

# at_mean_arrival in the SDC counts the port budgets from the built trees only
# when clock_tree_built is set, so it is set before the SDC is read.
proc read_constraints { } {
  set ::clock_tree_built 1
  read_sdc $::input(sdc_$::mode)
  set_propagated_clock [all_clocks]
}

proc tile_instances { } {
  set tiles [get_cells -quiet -filter "ref_name == cadc_tile" *]
  if { [llength $tiles] == 0 } {
    error "no instance of cadc_tile in the top"
  }
  return $tiles
}

proc in_ns { seconds } {
  if { abs($seconds) > 1e-3 } {
    return INF
  }
  return [format %.4f [sta::time_sta_ui $seconds]]
}

proc write_summary { file } {
  set out [open $file w]
  puts $out "scene $::view $::mode $::corner"
  foreach {check side} {setup max hold min} {
    puts $out "${check}_wns [in_ns [sta::worst_slack_cmd $side]]"
    puts $out "${check}_tns [in_ns [sta::total_negative_slack_cmd $side]]"
    puts $out "${check}_failing [sta::endpoint_violation_count $side]"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  foreach {pattern key} {{Found (\d+) unannotated} unannotated_drivers
      {Found (\d+) partially unannotated} partly_annotated_drivers} {
    set count ?
    regexp $pattern $annotation -> count
    puts $out "$key $count"
  }
  close $out
}

# Port budgets against the ideal clock edge
# The SDC counts each port budget from the register clock pin nearest the mean
# arrival. The model view does not see the tiles' registers, so it picks an
# earlier pin, and every port path would differ by that offset whatever the
# view does. So each budget is stated again without its reference pin, the
# same in both views. Ports bounded by set_max_delay -ignore_clock_latency
# (resets, and the scan or functional ports of the other mode) are cut: a
# view's check values already hold the tile's own clock latency, which such a
# bound leaves out of the flat view.
proc restate_port_budgets { } {
  set sdc [file join $::out ports.sdc]
  write_sdc -no_timestamp -digits 6 $sdc
  set channel [open $sdc r]
  set lines [split [read $channel] \n]
  close $channel
  set budgeted {}
  set restated {}
  foreach line $lines {
    if { ![regexp {^set_(input|output)_delay .* \[get_ports \{(.+)\}\]$} $line -> direction names] } {
      continue
    }
    if { ![regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line] } {
      error "port budget without a reference pin: $line"
    }
    lappend restated $line
    foreach name $names {
      dict set budgeted $name $direction
    }
  }
  if { [llength $restated] == 0 } {
    error "no port budget found in the constraints"
  }
  foreach name [dict keys $budgeted] {
    unset_[dict get $budgeted $name]_delay [get_ports $name]
  }
  foreach line $restated {
    eval $line
  }
  set cut_inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![dict exists $budgeted [get_name $port]] } {
      lappend cut_inputs $port
    }
  }
  set cut_outputs {}
  foreach port [all_outputs] {
    if { ![dict exists $budgeted [get_name $port]] } {
      lappend cut_outputs $port
    }
  }
  if { [llength $cut_inputs] > 0 } {
    set_false_path -from $cut_inputs
  }
  if { [llength $cut_outputs] > 0 } {
    set_false_path -to $cut_outputs
  }
  puts "port budgets restated on [dict size $budgeted] ports, [llength $cut_inputs] inputs and [llength $cut_outputs] outputs cut"
}

# Worst slack through each tile pin
# The port budgets are restated first, which changes the constraints, so this
# runs last in a session.
# In the flat view a tile pin is hierarchical and has no timing node. The
# paths through it are those through the leaf pins on its net that lie on the
# far side: the loads inside the tile for an input, outside it for an output.
# The slack is that of the worst path through those pins, not the pins' own.
# sta takes a pin's required time from the worst path into each endpoint, with
# that path's clock reconvergence credit, and a path from inside the tile shares
# more of the clock tree with the capture register than one from the top. So
# the pin slack behind an input came out optimistic by up to 0.2 ns.
proc write_tile_pins { file } {
  restate_port_budgets
  set out [open $file w]
  foreach tile [tile_instances] {
    set tile_name [get_full_name $tile]
    foreach pin [get_pins $tile_name/*] {
      set port [get_name [$pin port]]
      set direction [get_property $pin direction]
      if { $port in {clk ring_clk} || $direction ni {input output} } {
        continue
      }
      set loads {}
      if { $::view eq "model" } {
        lappend loads $pin
      } else {
        set connected [$pin connected_pin_iterator]
        while { [$connected has_next] } {
          set other [$connected next]
          if { [$other is_hierarchical] || [get_property $other direction] ne "input"
               || [input_only [get_property [$other instance] ref_name]] } {
            continue
          }
          set inside [string match "$tile_name/*" [get_full_name $other]]
          if { ($direction eq "input") == $inside } {
            lappend loads $other
          }
        }
        $connected finish
      }
      set worst [dict create max INF min INF]
      if { [llength $loads] > 0 } {
        foreach end [find_timing_paths -path_delay min_max -through $loads] {
          set side [$end min_max]
          set slack [get_property $end slack]
          if { [dict get $worst $side] eq "INF" || $slack < [dict get $worst $side] } {
            dict set worst $side $slack
          }
        }
      }
      puts $out [join [list $tile_name/$port $direction [llength $loads] [dict get $worst max] [dict get $worst min]] "\t"]
    }
  }
  close $out
}
