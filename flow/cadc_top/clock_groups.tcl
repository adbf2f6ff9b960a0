# Clock sink groups of cadc_top, by strip
#
# Every horizontal strip gets a tree of its own, rooted in the west strip, so that
# no branch crosses an SRAM row. The first top tree was built over all sinks at
# once, and global routing then detoured its branches across the SRAM rows by up
# to 6 mm, which spread the registers' clock from 3.7 to 9.2 ns.

source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl

namespace eval clock_groups {
  variable sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
  variable tile_master cadc_tile
  # Each tile clock pin gets a buffer of its own beside the pin. The tile's views
  # are characterized with this buffer's edge at the pin.
  variable pin_drivers {clk sg13g2_buf_16 ring_clk sg13g2_buf_8}
}

proc clock_groups::center { inst } {
  set box [$inst getBBox]
  set dbu [expr { double([[ord::get_db_block] getDefUnits]) }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]]
}

# Group of a clock sink of clk (DOMAIN core) or ring_clk (DOMAIN ring)
proc clock_groups::of_inst { inst domain plan } {
  variable sram_master
  variable tile_master
  set master [[$inst getMaster] getName]
  lassign [clock_groups::center $inst] x y
  lassign [lindex [dict get $plan tiles] 0] tiles_x tiles_y
  lassign [dict get $plan die] - - die_width -

  if { $domain eq "ring" } {
    if { $master eq $tile_master } {
      return ring_tiles
    }
    return [expr { $x < $die_width / 2 ? "ring_west" : "ring_east" }]
  }

  if { $master eq $tile_master } {
    return tiles
  }
  if { $master eq $sram_master } {
    lassign [dict get $plan strip_b] strip_b_bottom -
    return [expr { $y < $strip_b_bottom ? "sram_a" : "sram_b" }]
  }
  if { $x < $tiles_x } {
    return west
  }
  set best ""
  set best_distance 1e9
  foreach {group strip} {a strip_a b strip_b north north_strip} {
    lassign [dict get $plan $strip] bottom top
    set distance [expr { abs($y - ($bottom + $top) / 2) }]
    if { $distance < $best_distance } {
      set best $group
      set best_distance $distance
    }
  }
  return $best
}

# Root location of a group in um: in the west strip, level with its strip
proc clock_groups::root_location { group plan } {
  lassign [dict get $plan core] core_x core_y - core_top
  lassign [lindex [dict get $plan tiles] 0] tiles_x tiles_y
  lassign [dict get $plan tile_size] - tile_height
  set x [expr { $tiles_x - 40.0 }]
  switch $group {
    a - sram_a { set strip strip_a }
    b - sram_b { set strip strip_b }
    north { set strip north_strip }
    default { set strip "" }
  }
  if { $strip ne "" } {
    lassign [dict get $plan $strip] bottom top
    return [list $x [expr { ($bottom + $top) / 2 }]]
  }
  # The tiles' clock pins and the west strip's own registers hang off the tile row.
  return [list $x [expr { $tiles_y + $tile_height / 2 }]]
}

# Clock latency of a tile pin in its slow view, the mean of the shortest and
# longest path to its registers
proc clock_groups::tile_latency { pin } {
  set lib ""
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    if { [string match *cadc_tile_slow.lib $path] } {
      set lib $path
    }
  }
  if { $lib eq "" } {
    utl::error FLW 975 "The tile's slow view is not among ADDITIONAL_SLOW_LIBS."
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr { $start + 4 }]]
  set values [regexp -all -inline \
    {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    [string range $text $start $end]]
  if { $start < 0 || [llength $values] != 4 } {
    utl::error FLW 976 "No clock tree paths for $pin in $lib."
  }
  return [expr { ([lindex $values 1] + [lindex $values 3]) / 2.0 }]
}

# How much earlier than the registers a group's sinks must be clocked: the tile's
# latency for its pins and for the SRAMs, which stand level with the tile pins
proc clock_groups::offset { group } {
  switch $group {
    tiles - sram_a - sram_b { return [clock_groups::tile_latency clk] }
    ring_tiles { return [clock_groups::tile_latency ring_clk] }
  }
  return 0.0
}

proc clock_groups::is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Clock sinks in the fanout of NET, through buffers and delay cells. Antenna
# diodes are left out: one in the tiles' group read 0.7 ns ahead of the four
# tile pins and pulled the group's mean 0.15 ns early.
proc clock_groups::sinks_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [string match *antenna* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set inst [$iterm getInst]
    if { [clock_groups::is_buffer $inst] } {
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[clock_groups::sinks_below $output]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_groups::sta_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if { $pin eq "" || $pin eq "NULL" } {
    utl::error FLW 977 "Clock sink $name is not in the timing graph."
  }
  return $pin
}

# The groups as built by the clock hooks, found by their root buffers:
# a list of dicts with name, root (dbInst), pins (timing pins of its sinks) and offset
proc clock_groups::find { } {
  # Arrivals are read off pins, which crashes before the timing graph exists.
  sta::worst_slack_cmd max
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(?:ring_)?clock_root_([a-z_]+)$} [$inst getName] -> group] } {
      continue
    }
    set pins {}
    foreach iterm [clock_groups::sinks_below [[$inst findITerm X] getNet]] {
      lappend pins [clock_groups::sta_pin $iterm]
    }
    if { [llength $pins] == 0 } {
      utl::error FLW 979 "Clock group [$inst getName] has no sinks."
    }
    lappend groups [dict create name [$inst getName] root $inst pins $pins offset [clock_groups::offset $group]]
  }

  # In shift ring_clk reaches the core registers through the clock mux, later than
  # clk does in func. The ring groups aim halfway between the core's two arrivals.
  set core {}
  foreach group $groups {
    if { [dict get $group name] in {clock_root_a clock_root_b} } {
      lappend core {*}[dict get $group pins]
    }
  }
  set func [clock_groups::mean $core]
  set_case_analysis 1 [get_ports scan_mode]
  set shift [clock_groups::mean $core]
  set_case_analysis 0 [get_ports scan_mode]
  utl::info FLW 971 [format "Core registers in shift %.3f ns after func." [expr { $shift - $func }]]
  set found {}
  foreach group $groups {
    if { [string match ring_* [dict get $group name]] } {
      dict set group offset [expr { [dict get $group offset] - ($shift - $func) / 2 }]
    }
    lappend found $group
  }
  return $found
}

proc clock_groups::mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# A buffer of its own beside each tile clock pin, between the tree's leaf and the pin
proc clock_groups::drive_tile_pins { } {
  variable tile_master
  variable pin_drivers
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x0 row_y0
  foreach tile [$block getInsts] {
    if { [[$tile getMaster] getName] ne $tile_master } {
      continue
    }
    set tile_box [$tile getBBox]
    dict for {pin master_name} $pin_drivers {
      set master [[ord::get_db] findMaster $master_name]
      set iterm [$tile findITerm $pin]
      set leaf [$iterm getNet]
      set name "[$tile getName]_${pin}_driver"
      set driven [odb::dbNet_create $block "[$tile getName]_${pin}_pin"]
      $driven setSigType CLOCK
      set driver [odb::dbInst_create $block $master $name]
      $iterm disconnect
      [$driver findITerm A] connect $leaf
      [$driver findITerm X] connect $driven
      $iterm connect $driven

      # The pins are on the tile's west edge, so the buffer stands just west of it,
      # in the row of the pin.
      set pin_box [$iterm getBBox]
      set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set y [expr { $row_y0 + (($pin_y - $row_y0) / $row_height) * $row_height }]
      set x [expr { $row_x0 + (([$tile_box xMin] - [$master getWidth] - 2 * $site_width - $row_x0) / $site_width) * $site_width }]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      utl::info FLW 972 "$name ($master_name) drives [$tile getName]/$pin."
    }
  }
}

# The tile pin drivers of PIN (clk or ring_clk)
proc clock_groups::tile_pin_drivers { pin } {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^u_tile\\d+_${pin}_driver\$" [$inst getName]] } {
      lappend drivers $inst
    }
  }
  if { [llength $drivers] != 4 } {
    utl::warn FLW 987 "Found [llength $drivers] drivers of the tiles' $pin pins, not 4, so the pins are not levelled."
    return {}
  }
  return $drivers
}
