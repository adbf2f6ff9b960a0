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
# same in both views.
# Ports bounded by set_max_delay -ignore_clock_latency (the resets, and the
# scan or functional ports of the other mode) can't keep that bound. A view's
# check values already hold the tile's own clock latency, which such a bound
# leaves out of the flat view. So each bound becomes a budget against the
# ideal edge of the clock that captures or launches the port's paths, with the
# period less the bound as its maximum and 0 as its minimum, and recovery and
# removal are timed as well. Ports left without a budget (the constants) are
# cut.
proc sdc_statements { file } {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return [split [regsub -all {\\\n\s*} $text " "] \n]
}

proc sdc_ports { statement } {
  return [lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] { set name }]
}

proc latency_free_bounds { statements } {
  set bounds {}
  foreach statement $statements {
    if { ![string match "set_max_delay *get_ports*" $statement] } {
      continue
    }
    if { ![regexp {^set_max_delay -ignore_clock_latency -(from|to) (.*) ([0-9.]+)$} $statement -> side objects bound]
         || [regexp { -(from|to|through) } $objects] || [string match "*get_clocks*" $objects] } {
      error "port bound not understood: $statement"
    }
    foreach name [sdc_ports $objects] {
      dict set bounds $name [list [expr { $side eq "from" ? "input" : "output" }] $bound]
    }
  }
  return $bounds
}

# The clocks that capture the paths from an input, or launch those to an output
proc port_clocks { port direction } {
  if { $direction eq "input" } {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100]
  }
  set clocks {}
  foreach end $ends {
    if { $direction eq "input" } {
      set edge [$end target_clk_edge]
      set clock [expr { $edge eq "NULL" ? "" : [get_name [$edge clock]] }]
    } else {
      set clock [get_property $end startpoint_clock]
      set clock [expr { $clock eq "NULL" || $clock eq "" ? "" : [get_name $clock] }]
    }
    if { $clock ne "" && $clock ni $clocks } {
      lappend clocks $clock
    }
  }
  return $clocks
}

proc restate_port_budgets { } {
  set sdc [file join $::out ports.sdc]
  write_sdc -no_timestamp -digits 6 $sdc
  set statements [sdc_statements $sdc]

  # Budgets
  set budgeted {}
  set restated {}
  foreach line $statements {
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

  # Bounds and their clocks, found before anything changes
  set bounds [latency_free_bounds $statements]
  set bounded {}
  foreach name [lsort -dictionary [dict keys $bounds]] {
    lassign [dict get $bounds $name] direction bound
    if { [dict exists $budgeted $name] } {
      error "$name has a budget and a bound"
    }
    set port [get_ports $name]
    set clocks [port_clocks $port $direction]
    if { [llength $clocks] > 1 } {
      error "the paths of $name run on [join $clocks { and }], so one budget can't restate its bound"
    }
    if { [llength $clocks] == 1 } {
      lappend bounded [list $name $direction [lindex $clocks 0] $bound]
    }
  }

  foreach name [dict keys $budgeted] {
    unset_[dict get $budgeted $name]_delay [get_ports $name]
  }
  foreach line $restated {
    eval $line
  }

  set table [open [file join $::out budgets.tsv] w]
  foreach entry $bounded {
    lassign $entry name direction clock bound
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set latest [format %.4f [expr { $period - $bound }]]
    if { $direction eq "input" } {
      unset_path_exceptions -from $port
      set_input_delay -clock [get_clocks $clock] -max $latest $port
      set_input_delay -clock [get_clocks $clock] -min 0 $port
    } else {
      unset_path_exceptions -to $port
      set_output_delay -clock [get_clocks $clock] -max $latest $port
      set_output_delay -clock [get_clocks $clock] -min 0 $port
    }
    dict set budgeted $name $direction
    puts $table [join [list $name $direction $clock $bound $latest 0] "\t"]
  }

  # Cuts
  set cut_inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![dict exists $budgeted [get_name $port]] } {
      lappend cut_inputs $port
      puts $table [join [list [get_name $port] input - - cut cut] "\t"]
    }
  }
  set cut_outputs {}
  foreach port [all_outputs] {
    if { ![dict exists $budgeted [get_name $port]] } {
      lappend cut_outputs $port
      puts $table [join [list [get_name $port] output - - cut cut] "\t"]
    }
  }
  close $table
  if { [llength $cut_inputs] > 0 } {
    set_false_path -from $cut_inputs
  }
  if { [llength $cut_outputs] > 0 } {
    set_false_path -to $cut_outputs
  }

  # No exception may be left on a restated port
  write_sdc -no_timestamp -digits 6 $sdc
  foreach statement [sdc_statements $sdc] {
    if { [regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $statement] } {
      foreach name [sdc_ports $statement] {
        if { [lsearch -index 0 $bounded $name] >= 0 } {
          error "$name keeps an exception after its bound was restated: $statement"
        }
      }
    }
  }
  puts "port budgets restated on [expr { [dict size $budgeted] - [llength $bounded] }] ports,\
    [llength $bounded] bounds restated as budgets, [llength $cut_inputs] inputs and [llength $cut_outputs] outputs cut"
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
# Each pin also gets the check behind each worst path, its constant value
# and, in the model view, the kinds of arc that the Liberty view gives it, so
# that the verdict can tell why a pin goes untimed.
proc view_arcs { } {
  set arcs {}
  foreach cell [get_lib_cells -quiet */cadc_tile] {
    foreach arc_set [$cell timing_arc_sets] {
      set kind [string map {{Reg Clk to Q} clock_to_output} [$arc_set role]]
      set name [get_name [$arc_set to]]
      if { ![dict exists $arcs $name] || $kind ni [dict get $arcs $name] } {
        dict lappend arcs $name $kind
      }
    }
  }
  return $arcs
}

proc write_tile_pins { file } {
  restate_port_budgets
  set arcs [expr { $::view eq "model" ? [view_arcs] : {} }]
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
      set checks [dict create max - min -]
      if { [llength $loads] > 0 } {
        foreach end [find_timing_paths -path_delay min_max -through $loads] {
          set side [$end min_max]
          set slack [get_property $end slack]
          if { [dict get $worst $side] eq "INF" || $slack < [dict get $worst $side] } {
            dict set worst $side $slack
            dict set checks $side [string map {{ } _} [$end check_role]]
          }
        }
      }
      set value [expr { [llength $loads] > 0 ? [sta::pin_sim_logic_value [lindex $loads 0]] : "-" }]
      set kinds [expr { [dict exists $arcs $port] ? [join [dict get $arcs $port] ,] : "-" }]
      puts $out [join [list $tile_name/$port $direction [llength $loads] [dict get $worst max] [dict get $worst min] \
        [dict get $checks max] [dict get $checks min] $value $kinds] "\t"]
    }
  }
  close $out
}
