# Timing view of a hardened level at one corner, and its abstract LEF
#   CADC_ABSTRACT_DB      database to model
#   CADC_ABSTRACT_CORNER  slow, typ or fast
#   CADC_ABSTRACT_LIBS    Liberty files of that corner
#   CADC_ABSTRACT_SDC     constraints, read with CADC_ABSTRACT set
#   CADC_ABSTRACT_DIR     folder for LEVEL_CORNER.lib and LEVEL.lef
#   CADC_ABSTRACT_LEF     1 to write the LEF as well
#   CADC_ABSTRACT_TREE    1 once the database has its clock tree
#   CADC_ABSTRACT_CLOCK_EDGE  clock ports and their transitions at this corner
# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output.

set corner $::env(CADC_ABSTRACT_CORNER)
define_corners $corner
foreach lib $::env(CADC_ABSTRACT_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CADC_ABSTRACT_DB)
set design [[ord::get_db_block] getName]

# Drivers stay out of the view, so the SDC is read with CADC_ABSTRACT set.
set ::env(CADC_ABSTRACT) 1
read_sdc $::env(CADC_ABSTRACT_SDC)

# Clock edge
# The top drives each clock pin from a buffer beside it. Its transition goes in
# without the buffer's delay, which the top times itself.
foreach {port slew} $::env(CADC_ABSTRACT_CLOCK_EDGE) {
  set_input_transition $slew [get_ports $port]
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set spef [file rootname $::env(CADC_ABSTRACT_DB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $::env(CADC_ABSTRACT_TREE) } {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
set view $::env(CADC_ABSTRACT_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Derates on the checks
# write_timing_model sets the SDC's derates aside. The top derates the view's
# clock-to-output arcs as cell delays but leaves its setup and hold values
# alone, so those would miss the tile's own on-chip variation (0.06 to 0.18 ns
# at slow). Each value is found again as write_timing_model finds it, from the
# paths of its input: data delay less capture latency plus the register's
# setup, or capture latency less data delay plus its hold, the largest over
# the registers. This is done once with the derates and once without. The
# pass without must give back the written value, and the derated one replaces it.
proc check_margins { } {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          set edge [$end target_clk_edge]
          if { $edge eq "NULL" || [$end is_output_delay] } {
            continue
          }
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set data [expr { [sta::time_sta_ui [$end data_arrival_time]] - $start }]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set check [sta::time_sta_ui [$end margin]]
          set margin [expr { $side eq "max" ? $data - $latency + $check : $latency - $data + $check }]
          set key [list [get_name $port] $rf $side [get_name [$edge clock]] [$edge transition]]
          if { ![dict exists $margins $key] || $margin > [dict get $margins $key] } {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

set derated [check_margins]
unset_timing_derate
set plain [check_margins]

set check_kinds {setup_rising {max ^} hold_rising {min ^} setup_falling {max v} hold_falling {min v}}
set channel [open $view r]
set lines [split [read -nonewline $channel] \n]
close $channel
set patched {}
set replaced 0
set kind ""
foreach line $lines {
  if { [regexp {^\s*pin\("(.+)"\) \{} $line -> pin] } {
    set kind ""
  } elseif { [regexp {related_pin : "(\S+)";} $line -> clock] } {
  } elseif { [regexp {timing_type : (\S+);} $line -> type] } {
    set kind [expr { [dict exists $check_kinds $type] ? [dict get $check_kinds $type] : "" }]
  } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf] } {
  } elseif { $kind ne "" && [regexp {^(\s*values\(")([-0-9.e]+)("\);)$} $line -> head written tail] } {
    set key [list $pin $rf {*}[linsert $kind 1 $clock]]
    if { ![dict exists $plain $key] } {
      utl::error FLW 923 "No path found again for the $type value of $pin ($rf) against $clock."
    }
    if { abs([dict get $plain $key] - $written) > 0.001 } {
      utl::error FLW 924 [format "The %s value of %s (%s) against %s came out %.5f, not the written %s." \
        $type $pin $rf $clock [dict get $plain $key] $written]
    }
    set line $head[format %.5f [dict get $derated $key]]$tail
    incr replaced
  }
  lappend patched $line
}
set channel [open $view w]
puts $channel [join $patched \n]
close $channel
utl::info FLW 925 "$replaced setup and hold values of $view derated."

# Early view
# write_timing_model gives an output one arc per clock, from its latest path.
# Where registers far apart reach one pin (at four lanes the tile's pix_valid is
# the OR of four lanes' registers), the top would then time hold from the far
# one. So a second view of the corner, for min analysis (read_liberty -min),
# takes each such arc from the earliest path. The release's tile is written
# without it.
proc output_spreads { } {
  set spreads {}
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      set pin [get_name [lindex [get_property $clock sources] 0]]
      foreach rf {rise fall} {
        set arrivals {}
        foreach side {max min} {
          set end [find_timing_paths -from $clock -${rf}_to $port -path_delay $side -unconstrained]
          if { $end ne "" } {
            dict set arrivals $side [sta::time_sta_ui [$end data_arrival_time]]
          }
        }
        if { [dict size $arrivals] == 1 } {
          utl::error FLW 926 "Only one side of the paths from $pin to [get_name $port] ($rf) was found."
        }
        if { [dict size $arrivals] == 2 } {
          dict set spreads [list [get_name $port] $pin $rf] \
            [expr { [dict get $arrivals max] - [dict get $arrivals min] }]
        }
      }
    }
  }
  return $spreads
}

proc shifted_arc { lines spread_rise spread_fall } {
  set copy {}
  set table ""
  foreach line $lines {
    if { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table] } {
    } elseif { $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([-0-9.e,]+)("\);)$} $line -> head values tail] } {
      set spread [expr { $table eq "cell_rise" ? $spread_rise : $spread_fall }]
      set line $head[join [lmap value [split $values ,] { format %.5f [expr { $value - $spread }] }] ,]$tail
    }
    lappend copy $line
  }
  return $copy
}

if { [info exists ::env(CADC_ABSTRACT_EARLY)] && $::env(CADC_ABSTRACT_EARLY) } {
  set spreads [output_spreads]
  set channel [open $view r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set early_view [file rootname $view]_early.lib
  set patched {}
  set group {}
  set shifted 0
  foreach line $lines {
    if { [regexp {^library \((\S+)\) \{$} $line -> name] } {
      set line "library (${name}_early) \{"
    }
    regexp {^\s*pin\("(.+)"\) \{} $line -> pin
    if { [llength $group] == 0 && [regexp {^(\s*)timing\(\) \{$} $line -> indent] } {
      set group [list $line]
      continue
    }
    if { [llength $group] == 0 } {
      lappend patched $line
      continue
    }
    lappend group $line
    if { $line ne "$indent\}" } {
      continue
    }
    set text [join $group \n]
    if { [regexp {related_pin : "(\S+)";} $text -> clock_pin] && [regexp {timing_type : rising_edge;} $text] } {
      set rise [expr { [dict exists $spreads [list $pin $clock_pin rise]] ? [dict get $spreads [list $pin $clock_pin rise]] : 0.0 }]
      set fall [expr { [dict exists $spreads [list $pin $clock_pin fall]] ? [dict get $spreads [list $pin $clock_pin fall]] : 0.0 }]
      if { max($rise, $fall) > 0.001 } {
        set group [shifted_arc $group $rise $fall]
        incr shifted
        utl::info FLW 927 [format "%s from %s: earliest path %.3f ns (rise) and %.3f ns (fall) ahead of the latest." \
          $pin $clock_pin $rise $fall]
      }
    }
    lappend patched {*}$group
    set group {}
  }
  set channel [open $early_view w]
  puts $channel [join $patched \n]
  close $channel
  utl::info FLW 928 "$early_view written, $shifted clock-to-output arcs from the earliest path."
}

if { $::env(CADC_ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(CADC_ABSTRACT_DIR)/$design.lef
}
