# Steps shared by the flat and the model sessions

proc read_libraries { names } {
  foreach name $names {
    read_liberty $::input($name)
  }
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
# worst slack through it is that of the leaf pins on its net that lie on the
# far side: the loads inside the tile for an input, outside it for an output.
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
          if { [$other is_hierarchical] || [get_property $other direction] ne "input" } {
            continue
          }
          set inside [string match "$tile_name/*" [get_full_name $other]]
          if { ($direction eq "input") == $inside } {
            lappend loads $other
          }
        }
        $connected finish
      }
      set worst {}
      foreach property {slack_max slack_min} {
        set slack INF
        foreach load $loads {
          set value [get_property $load $property]
          if { $value ne "INF" && ($slack eq "INF" || $value < $slack) } {
            set slack $value
          }
        }
        lappend worst $slack
      }
      puts $out [join [list $tile_name/$port $direction [llength $loads] {*}$worst] "\t"]
    }
  }
  close $out
}
