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

# Worst slack through each tile pin
# Paths from the die's input ports and to its output ports are cut first, in
# both views. Their budgets count from the mean clock arrival of the registers,
# and the model view does not see the tiles' registers, so its mean is earlier
# and every port path would differ by that offset. This changes the
# constraints, so it runs last in a session.
# In the flat view a tile pin is hierarchical and has no timing node. The
# paths through it are those through the leaf pins on its net that lie on the
# far side: the loads inside the tile for an input, outside it for an output.
# The slack is that of the worst path through those pins, not the pins' own.
# sta takes a pin's required time from the worst path into each endpoint, with
# that path's clock reconvergence credit, and a path from inside the tile shares
# more of the clock tree with the capture register than one from the top. So
# the pin slack behind an input came out optimistic by up to 0.2 ns.
proc write_tile_pins { file } {
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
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
