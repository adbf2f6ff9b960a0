# SRAM clock pins, each behind a buffer of its own
#
# The tree builder reached the SRAM pins of a row over three long leaf wires,
# 1.2 mm each, so the banks at the near end of a wire came up to 0.24 ns
# ahead of those at the far end, and the middle banks 0.41 ns ahead of their
# tile's pin. A buffer beside each SRAM pin takes the delay cells that level
# it. The ECO sets each pin against the clk pin of the tile whose lanes it
# serves (bank b, tile b div 4), on short nets only: an ECO that moved a pin
# on a leaf wire routed that wire again, and one came back at twice its
# capacitance.

namespace eval sram_clock {
  variable master RM_IHPSG13_1P_256x32_c2_bm_bist
  variable driver_master sg13g2_buf_8
  variable tolerance 0.04
  # Delay that every chain keeps below its top cell when the pins are levelled,
  # so that the ECO can bring a late pin earlier without touching the leaf
  # wire. On the four-lane top's third layout three pins whose chain held only
  # the top cell stayed 0.17 to 0.22 ns late.
  variable reserve 0.3
}

proc sram_clock::bank { inst } {
  if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
    utl::error FLW 995 "SRAM [$inst getName] has no bank number."
  }
  return $bank
}

proc sram_clock::srams { } {
  variable master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return $found
}

# A buffer between each SRAM's clock pin and its leaf net, below the pin
proc sram_clock::drive { } {
  variable driver_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $driver_master]
  foreach inst [sram_clock::srams] {
    set name g_bank[sram_clock::bank $inst]_clock
    set iterm [$inst findITerm A_CLK]
    set leaf [$iterm getNet]
    set inner [odb::dbNet_create $block ${name}_pin]
    $inner setSigType CLOCK
    set driver [odb::dbInst_create $block $master ${name}_driver]
    $iterm disconnect
    [$driver findITerm A] connect $leaf
    [$driver findITerm X] connect $inner
    $iterm connect $inner

    # The pins face south, so the buffer goes below the SRAM at the pin's x,
    # and legalization takes it out of the keep-out.
    set pin_box [$iterm getBBox]
    $driver setLocation [$pin_box xMin] [expr { [[$inst getBBox] yMin] - 2 * [$master getHeight] }]
    $driver setPlacementStatus PLACED

    utl::info FLW 994 "${name}_driver drives [$inst getName]/A_CLK."
  }
}

proc sram_clock::drivers { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^g_bank\d+_clock_driver$} [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != [llength [sram_clock::srams]] } {
    utl::error FLW 996 "Found [llength $found] SRAM clock drivers for [llength [sram_clock::srams]] SRAMs."
  }
  return $found
}

# The SRAM clock pin behind DRIVER. Its net can hold an antenna diode too.
proc sram_clock::driven_pin { driver } {
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "A_CLK" } {
      return [clock_balance::iterm_pin $iterm]
    }
  }
  utl::error FLW 978 "[$driver getName] drives no SRAM clock pin."
}

# The sixteen pins to one arrival, each chain with the reserve in hand.
# REFRESH brings the parasitics up to date after a change.
proc sram_clock::level { refresh } {
  variable reserve
  clock_balance::run [sram_clock::groups] $refresh $reserve
}

# Each driver as a clock group of one pin, for clock_balance::run
proc sram_clock::groups { } {
  set groups {}
  foreach driver [sram_clock::drivers] {
    lappend groups [dict create name [$driver getName] root $driver \
      pins [list [sram_clock::driven_pin $driver]] offset 0.0]
  }
  return $groups
}

proc sram_clock::pin_arrival { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "" || $pin eq "NULL" } {
    utl::error FLW 997 "No timing pin $name."
  }
  return [clock_balance::arrival $pin]
}

# Each SRAM pin to its tile's clk pin, by the delay cells ahead of its buffer:
# cells added next to the buffer, swapped among sizes or taken out, all on the
# chain's short nets. The chain's top cell, on the leaf wire, stays.
proc sram_clock::trim { } {
  variable tolerance
  foreach driver [sram_clock::drivers] {
    set pin [sram_clock::driven_pin $driver]
    set pin_name [get_full_name $pin]
    regexp {^g_bank(\d+)_} [$driver getName] -> bank
    set tile_pin "u_tile[expr { $bank / 4 }]/clk"
    set wanted [sram_clock::pin_arrival $tile_pin]
    set start [clock_balance::arrival $pin]
    set changes 0
    for { set step 0 } { $step < 16 } { incr step } {
      set need [expr { $wanted - [clock_balance::arrival $pin] }]
      if { abs($need) <= $tolerance } {
        break
      }
      if { $need > $tolerance } {
        clock_balance::add $driver [clock_balance::plan $need]
      } elseif { ![clock_balance::swap_step $driver [list $pin] $wanted] } {
        set cells [clock_balance::movable $driver]
        if { [llength $cells] == 0 } {
          break
        }
        clock_balance::remove [lindex $cells 0]
      }
      incr changes
    }
    utl::info FLW 998 [format "%s: %d changes, %.3f ns, then %.3f ns, against %s %.3f ns." \
      $pin_name $changes $start [clock_balance::arrival $pin] $tile_pin $wanted]
  }
}

# Each SRAM pin against its tile's, for the log
proc sram_clock::report { } {
  foreach inst [sram_clock::srams] {
    set pin_name "[$inst getName]/A_CLK"
    set tile_pin "u_tile[expr { [sram_clock::bank $inst] / 4 }]/clk"
    set arrival [sram_clock::pin_arrival $pin_name]
    utl::info FLW 999 [format "%s: %.3f ns, %+.3f ns from %s." $pin_name $arrival \
      [expr { $arrival - [sram_clock::pin_arrival $tile_pin] }] $tile_pin]
  }
}
