# Delay chains ahead of the clock group roots, set so that all groups meet one arrival

namespace eval clock_balance {
  # Cells from coarse to fine, with a first guess of each one's delay at slow
  variable ladder {sg13g2_dlygate4sd3_1 0.64 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.10}
  # A group counts as met within half the finest step.
  variable tolerance 0.05
  variable passes 5
  # Delay cells that a routed chain may swap among, slowest first
  variable swaps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
}

proc clock_balance::arrival { pin } {
  set time [get_property $pin arrival_max_rise]
  if { $time eq "INF" || $time eq "-INF" } {
    utl::error FLW 983 "No clock arrives at [get_full_name $pin]."
  }
  return $time
}

proc clock_balance::mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_balance::arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc clock_balance::iterm_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_balance::cell_delay { inst } {
  return [expr { [clock_balance::arrival [clock_balance::iterm_pin [$inst findITerm X]]] \
    - [clock_balance::arrival [clock_balance::iterm_pin [$inst findITerm A]]] }]
}

# Delay cells ahead of ROOT, nearest the root first
proc clock_balance::chain { root } {
  set cells {}
  set net [[$root findITerm A] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match "[$root getName]_delay_cell_*" [$driver getName]] } {
      return $cells
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
}

# The chain's cells below its top. The top cell is never moved, swapped or taken
# out: it sits on the long net from the clock mux or the ring_clk port, which the
# groups share, and each change there moved every group.
proc clock_balance::movable { root } {
  return [lrange [clock_balance::chain $root] 0 end-1]
}

# Delay of the movable cells
proc clock_balance::chain_delay { root } {
  set cells [clock_balance::chain $root]
  if { [llength $cells] < 2 } {
    return 0.0
  }
  set top [lindex $cells end]
  return [expr { [clock_balance::arrival [clock_balance::iterm_pin [$root findITerm A]]] \
    - [clock_balance::arrival [clock_balance::iterm_pin [$top findITerm X]]] }]
}

# Cells for DELAY ns from the ladder. A coarse cell goes in only where the gap
# exceeds its whole delay, so that the finer ones never make up for an overshoot.
proc clock_balance::plan { delay } {
  variable ladder
  set cells {}
  set finest [lindex $ladder end-1]
  foreach {master step} $ladder {
    set share [expr { $master eq $finest ? 0.5 : 1.0 }]
    while { $delay > $step * $share && [llength $cells] < 16 } {
      lappend cells $master
      set delay [expr { $delay - $step }]
    }
  }
  return $cells
}

# Puts MASTERS into ROOT's chain next to the root. The chain's top cell sits on
# the long net from the clock mux or the ring_clk port, which every group shares,
# so cells are added and taken out only below it, on the chain's short nets.
proc clock_balance::add { root masters } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set prefix "[$root getName]_delay"
  set index 0
  foreach inst [$block getInsts] {
    if { [regexp "^[$root getName]_delay_cell_(\\d+)$" [$inst getName] -> number] } {
      set index [expr { max($index, $number + 1) }]
    }
  }
  lassign [$root getLocation] x y
  set below $root
  foreach master_name $masters {
    set input [$below findITerm A]
    set net [$input getNet]
    set inner [odb::dbNet_create $block ${prefix}_$index]
    $inner setSigType CLOCK
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_cell_$index]
    $input disconnect
    $input connect $inner
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
    set x [expr { $x - round(6.0 * $dbu) }]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}

# Takes a delay cell out of its chain
proc clock_balance::remove { cell } {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $cell } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Brings every group to one arrival: the latest group's, each less its offset,
# counted without the chains, so that a chain that has grown too long after
# routing is cut back. REFRESH brings the parasitics up to date after a change.
# With RESERVE the arrival is that much later, so that every chain, the latest
# group's too, keeps about that much delay below its top cell.
proc clock_balance::run { groups refresh { reserve 0.0 } } {
  variable ladder
  variable tolerance
  variable passes
  set isolated 0
  foreach group $groups {
    if { [llength [clock_balance::chain [dict get $group root]]] == 0 } {
      clock_balance::add [dict get $group root] [lindex $ladder end-1]
      set isolated 1
    }
  }
  if { $isolated } {
    uplevel #0 $refresh
  }
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set target 0.0
    foreach group $groups {
      set arrival([dict get $group name]) [clock_balance::mean [dict get $group pins]]
      set bare [expr { $arrival([dict get $group name]) - [clock_balance::chain_delay [dict get $group root]] }]
      set target [expr { max($target, $bare + [dict get $group offset]) }]
    }
    set target [expr { $target + $reserve }]
    set changed 0
    foreach group $groups {
      set name [dict get $group name]
      set root [dict get $group root]
      set need [expr { $target - [dict get $group offset] - $arrival($name) }]
      utl::info FLW 973 [format "Pass %d, %s: mean %.3f ns, wants %.3f ns, %d delay cells." \
        $pass $name $arrival($name) [expr { $target - [dict get $group offset] }] [llength [clock_balance::chain $root]]]
      if { $need > $tolerance } {
        clock_balance::add $root [clock_balance::plan $need]
        set changed 1
      } elseif { $need < -$tolerance } {
        # Largest first, each where taking it out leaves less to spare
        set excess [expr { -$need }]
        set timed {}
        foreach cell [clock_balance::movable $root] {
          lappend timed [list $cell [clock_balance::cell_delay $cell]]
        }
        set removed 0
        foreach entry [lsort -real -decreasing -index 1 $timed] {
          lassign $entry cell delay
          if { abs($excess - $delay) < $excess } {
            clock_balance::remove $cell
            set excess [expr { $excess - $delay }]
            set removed 1
          }
        }
        # Where no cell fits, a smaller one takes the place of one of them.
        if { !$removed } {
          set removed [clock_balance::swap_step $root [dict get $group pins] [expr { $target - [dict get $group offset] }]]
        }
        set changed [expr { $changed || $removed }]
      }
    }
    if { !$changed } {
      break
    }
    uplevel #0 $refresh
  }
  foreach group $groups {
    set name [dict get $group name]
    utl::info FLW 974 [format "%s: %d delay cells, mean arrival %.3f ns against %.3f ns." $name \
      [llength [clock_balance::chain [dict get $group root]]] [clock_balance::mean [dict get $group pins]] \
      [expr { $target - [dict get $group offset] }]]
  }
  return $target
}

# One delay cell of ROOT's chain one size up or down, where that brings the
# mean arrival at PINS nearer WANTED. Returns 1 if a cell was swapped.
proc clock_balance::swap_step { root pins wanted } {
  variable swaps
  set need [expr { $wanted - [clock_balance::mean $pins] }]
  set direction [expr { $need > 0 ? -1 : 1 }]
  foreach cell [clock_balance::movable $root] {
    set old [[$cell getMaster] getName]
    set index [lsearch $swaps $old]
    set next [expr { $index + $direction }]
    if { $index < 0 || $next < 0 || $next >= [llength $swaps] } {
      continue
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $swaps $next]]
    if { abs($wanted - [clock_balance::mean $pins]) < abs($need) } {
      return 1
    }
    $cell swapMaster [[ord::get_db] findMaster $old]
  }
  return 0
}

# On a routed layout: each group brought to one arrival by swapping its delay
# cells among sizes, which leaves the wires and their parasitics where they are.
# A chain that is short of delay gets cells next to its root, on a short net.
proc clock_balance::trim { groups } {
  variable tolerance
  set target 0.0
  foreach group $groups {
    set root [dict get $group root]
    set cells [clock_balance::movable $root]
    set least [expr { [clock_balance::mean [dict get $group pins]] - [clock_balance::chain_delay $root] + 0.1 * [llength $cells] }]
    set target [expr { max($target, $least + [dict get $group offset]) }]
  }
  foreach group $groups {
    set name [dict get $group name]
    set root [dict get $group root]
    set pins [dict get $group pins]
    set wanted [expr { $target - [dict get $group offset] }]
    set start [clock_balance::mean $pins]
    set swapped 0
    for { set step 0 } { $step < 24 } { incr step } {
      set need [expr { $wanted - [clock_balance::mean $pins] }]
      if { abs($need) <= $tolerance } {
        break
      }
      set improved [clock_balance::swap_step $root $pins $wanted]
      incr swapped $improved
      if { !$improved && $need > $tolerance } {
        clock_balance::add $root [clock_balance::plan $need]
        set improved 1
        incr swapped
      }
      if { !$improved } {
        break
      }
    }
    utl::info FLW 984 [format "%s: %d changes, mean arrival %.3f ns, then %.3f ns, against %.3f ns." \
      $name $swapped $start [clock_balance::mean $pins] $wanted]
  }
  return $target
}

# Brings the pins behind DRIVERS, one sink each, to one arrival, as run does for
# the groups (or trim, on a routed layout): each driver is a group of one pin.
proc clock_balance::level { drivers refresh { how run } } {
  if { [llength $drivers] == 0 } {
    return
  }
  set groups {}
  foreach driver $drivers {
    set sink [lindex [clock_groups::sinks_below [[$driver findITerm X] getNet]] 0]
    lappend groups [dict create name [$driver getName] root $driver \
      pins [list [clock_balance::iterm_pin $sink]] offset 0.0]
  }
  if { $how eq "trim" } {
    clock_balance::trim $groups
  } else {
    clock_balance::run $groups $refresh
  }
}
