# Scan insertion by location: swap, stitch and trace of the chains

namespace eval scan {
  variable buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
  variable inverter_masters {sg13g2_inv_*}
  variable gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
  # A clock mux is followed through its functional input.
  variable mux_masters {sg13g2_mux2_*}
}

proc scan::is_scan_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" }]
}

proc scan::matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan::scan_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [scan::is_scan_flop $inst] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Name of the port that clocks a register pin, through buffers, inverters,
# clock gates and clock muxes
proc scan::clock_root { iterm } {
  variable buffer_masters
  variable inverter_masters
  variable gate_masters
  variable mux_masters
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan::driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [scan::matches $master [concat $buffer_masters $inverter_masters]] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [scan::matches $master $gate_masters] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan::matches $master $mux_masters] } {
      set net [[$inst findITerm A0] getNet]
    } else {
      utl::error FLW 901 "Clock of [[$iterm getInst] getName] passes [$inst getName] ($master)."
    }
  }
  utl::error FLW 902 "Clock of [[$iterm getInst] getName] has no root."
}

proc scan::port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 903 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan::output_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Swap every flip-flop for its scan twin. IHP's scan_replace crashes once the grid exists.
proc scan::swap { } {
  set before [llength [scan::scan_flops [ord::get_db_block]]]
  scan_replace
  set after [llength [scan::scan_flops [ord::get_db_block]]]
  utl::info FLW 910 "Scan flops: $after ([expr { $after - $before }] swapped)."
}

# Synchronizer stages that must shift as neighbours, first stage ahead.
# rules: list of {pattern map}, where the glob pattern finds a first stage and
# the string map turns its name into the second stage's.
proc scan::sync_units { flops rules } {
  set by_name {}
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set taken {}
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    foreach rule $rules {
      lassign $rule pattern map
      if { [dict exists $taken $name] || ![string match $pattern $name] } {
        continue
      }
      set partner [string map $map $name]
      if { ![dict exists $by_name $partner] } {
        utl::error FLW 904 "Synchronizer stage $name has no second stage $partner."
      }
      dict set taken $partner 1
      dict set taken $name 1
      lappend units [list $inst [dict get $by_name $partner]]
    }
  }
  foreach inst $flops {
    if { ![dict exists $taken [$inst getName]] } {
      lappend units [list $inst]
    }
  }
  return $units
}

# Order units west to east in columns, walking each column up or down in turn
proc scan::order_units { units column_width x_origin } {
  set keyed {}
  foreach unit $units {
    lassign [scan::center [lindex $unit 0]] x y
    set column [expr { ($x - $x_origin) / $column_width }]
    set key [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split units into bands of equal flop count, south to north
proc scan::bands { units count } {
  set keyed {}
  set total 0
  foreach unit $units {
    lappend keyed [list [lindex [scan::center [lindex $unit 0]] 1] $unit]
    incr total [llength $unit]
  }
  set bands {}
  set band {}
  set filled 0
  set index 1
  foreach item [lsort -integer -index 0 $keyed] {
    set unit [lindex $item 1]
    lappend band $unit
    incr filled [llength $unit]
    if { $index < $count && $filled * $count >= $index * $total } {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band
  return $bands
}

# A chain starts at an input port or at an output pin INSTANCE/PIN, such as a
# hardened block's scan output.
proc scan::start_net { block name } {
  set split [string last / $name]
  if { $split < 0 } {
    return [scan::input_net $block $name]
  }
  set inst [$block findInst [string range $name 0 [expr { $split - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 908 "Chain start $name names no instance."
  }
  set iterm [$inst findITerm [string range $name [expr { $split + 1 }] end]]
  if { $iterm eq "NULL" } {
    utl::error FLW 909 "Chain start $name names no pin."
  }
  return [scan::output_net $block $iterm]
}

proc scan::start_y { block name } {
  set split [string last / $name]
  if { $split < 0 } {
    return [[[$block findBTerm $name] getBBox] yMin]
  }
  set inst [$block findInst [string range $name 0 [expr { $split - 1 }]]]
  return [[[$inst findITerm [string range $name [expr { $split + 1 }] end]] getBBox] yMin]
}

# The net that a port feeds, after its input buffer if it has one
proc scan::input_net { block name } {
  variable buffer_masters
  set net [scan::port_net $block $name]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [scan::matches [[$inst getMaster] getName] $buffer_masters] } {
      return [scan::output_net $block [$inst findITerm X]]
    }
  }
  return $net
}

# Remove what drove a net that no longer has a load: ties and buffers, back to the source
proc scan::remove_dangling { net } {
  variable buffer_masters
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set driver [scan::driver $net]
  set upstream NULL
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [scan::matches $master $buffer_masters] } {
      set upstream [[$inst findITerm A] getNet]
    } elseif { ![string match sg13g2_tie* $master] } {
      return
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  if { $upstream ne "NULL" } {
    scan::remove_dangling $upstream
  }
}

proc scan::connect_chain { block flops in_port out_port enable_net } {
  variable buffer_masters
  set net [scan::start_net $block $in_port]
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable_net
    set net [scan::output_net $block [$inst findITerm Q]]
  }

  # The RTL ties the scan outputs low until the chains exist. Keep the port
  # buffer if placement gave it one, and feed it from the chain instead.
  set bterm [$block findBTerm $out_port]
  set port_net [$bterm getNet]
  set driver [expr { $port_net eq "NULL" ? "NULL" : [scan::driver $port_net] }]
  if { $driver ne "NULL"
       && [scan::matches [[[$driver getInst] getMaster] getName] $buffer_masters] } {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    if { $old ne "NULL" } {
      $bterm disconnect
    }
    $bterm connect $net
  }
  if { $old ne "NULL" } {
    scan::remove_dangling $old
  }
}

# Port buffers
# Placement buffers the ports before the chains exist, so a port that the RTL
# left open or tied gets its buffer only here. The buffer sits at the pin and
# the detailed placer legalizes it.
proc scan::place_at_port { inst bterm } {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffer and net names keep no brackets, which would not survive the netlist and SPEF.
proc scan::plain_name { name } {
  return [regsub -all {[][]} $name _]
}

proc scan::buffer_input { block name master } {
  variable buffer_masters
  set net [scan::port_net $block $name]
  set loads [$net getITerms]
  if { [llength $loads] == 1
       && [scan::matches [[[[lindex $loads 0] getInst] getMaster] getName] $buffer_masters] } {
    return
  }
  set plain [scan::plain_name $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${plain}buffer"]
  set inner [odb::dbNet_create $block "${plain}buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  scan::place_at_port $inst [$block findBTerm $name]
  utl::info FLW 912 "Buffered scan input $name."
}

proc scan::buffer_output { block name master } {
  variable buffer_masters
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [scan::driver $net]
  if { $driver ne "NULL" && [llength [$net getITerms]] == 1
       && [scan::matches [[[$driver getInst] getMaster] getName] $buffer_masters] } {
    return
  }
  set plain [scan::plain_name $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${plain}buffer"]
  set outer [odb::dbNet_create $block "${plain}port"]
  $bterm disconnect
  $bterm connect $outer
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $outer
  scan::place_at_port $inst $bterm
  utl::info FLW 913 "Buffered scan output $name."
}

# chains: list of dicts with keys clock, in, out. Chains of one clock share its flops.
proc scan::stitch { chains enable sync_rules column_width } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set enable_net [scan::input_net $block $enable]

  set by_clock {}
  foreach inst [scan::scan_flops $block] {
    dict lappend by_clock [scan::clock_root [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $by_clock] {
    set used 0
    foreach chain $chains {
      if { [dict get $chain clock] eq $clock } {
        set used 1
      }
    }
    if { !$used } {
      utl::error FLW 905 "[llength [dict get $by_clock $clock]] scan flops on '$clock' have no chain."
    }
  }

  set stitched {}
  foreach clock [dict keys $by_clock] {
    set own {}
    foreach chain $chains {
      if { [dict get $chain clock] eq $clock } {
        set pin [scan::start_y $block [dict get $chain in]]
        lappend own [list $pin $chain]
      }
    }
    set own [lsort -integer -index 0 $own]
    set units [scan::sync_units [dict get $by_clock $clock] $sync_rules]
    set bands [scan::bands $units [llength $own]]
    foreach item $own band $bands {
      set chain [lindex $item 1]
      set flops {}
      foreach unit [scan::order_units $band [expr { round($column_width * $dbu) }] [$core xMin]] {
        lappend flops {*}$unit
      }
      scan::connect_chain $block $flops [dict get $chain in] [dict get $chain out] $enable_net
      dict set stitched [dict get $chain in] [llength $flops]
    }
  }

  dict for {port length} $stitched {
    utl::info FLW 911 "Chain from $port: $length flops."
  }
}

# Follow a net to the next scan data pin or scan output, through buffers
proc scan::next_stop { net out_ports } {
  variable buffer_masters
  set stops {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in $out_ports } {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SCD" && [scan::is_scan_flop $inst] } {
      lappend stops [list flop $inst]
    } elseif { [scan::matches $master $buffer_masters] } {
      lappend stops {*}[scan::next_stop [[$inst findITerm X] getNet] $out_ports]
    }
  }
  return $stops
}

# Chains as the netlist holds them: {in out clocks flops}
proc scan::trace { in_ports out_ports } {
  set block [ord::get_db_block]
  set chains {}
  foreach port $in_ports {
    set flops {}
    set clocks {}
    set end ""
    set net [scan::start_net $block $port]
    while { $net ne "NULL" } {
      set stops [scan::next_stop $net $out_ports]
      if { [llength $stops] != 1 } {
        utl::error FLW 906 "Chain from $port forks or ends at [llength $stops] places after [llength $flops] flops."
      }
      lassign [lindex $stops 0] kind what
      if { $kind eq "port" } {
        set end $what
        break
      }
      lappend flops [$what getName]
      set clock [scan::clock_root [$what findITerm CLK]]
      if { $clock ni $clocks } {
        lappend clocks $clock
      }
      set net [[$what findITerm Q] getNet]
      if { [llength $flops] > 100000 } {
        utl::error FLW 907 "Chain from $port loops."
      }
    }
    lappend chains [dict create in $port out $end clocks $clocks flops $flops]
  }
  return $chains
}

proc scan::write_chains { chains path } {
  set out [open $path w]
  foreach chain $chains {
    puts $out "chain [dict get $chain in] [dict get $chain out] [join [dict get $chain clocks] ,]\
      [llength [dict get $chain flops]]"
    foreach flop [dict get $chain flops] {
      puts $out "  $flop"
    }
  }
  close $out
}
