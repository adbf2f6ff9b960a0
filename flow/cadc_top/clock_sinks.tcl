# Clock pins at the far end of a tree wire
# A register that the tree builder hung on a trunk net far from its driver can
# see a slow edge at its clock pin, since nothing repairs slew on a clock net.
# Each such pin gets a buffer of its own beside it.

namespace eval clock_sinks {
  variable master sg13g2_buf_8
}

# Clock pins of standard-cell registers whose slew at slow is over LIMIT ns.
# Returns {instance pin-name slew} triples. The SRAMs' clock pins are left out,
# since a buffer there would move them off their tiles' pins.
proc clock_sinks::slow_pins { limit } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isClocked] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if { $slew ne "INF" && $slew > $limit } {
        lappend found [list $inst [[$iterm getMTerm] getName] $slew]
      }
    }
  }
  return $found
}

# Puts a buffer between each listed clock pin and its net, beside the pin.
proc clock_sinks::buffer { pins } {
  variable master
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  set index 0
  foreach entry $pins {
    lassign $entry inst term slew
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    while { [$block findInst clock_sink_buffer_$index] ne "NULL" } {
      incr index
    }
    set inner [odb::dbNet_create $block clock_sink_net_$index]
    $inner setSigType CLOCK
    set buffer [odb::dbInst_create $block $cell_master clock_sink_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $iterm disconnect
    $iterm connect $inner
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 989 [format "Clock pin %s/%s at %.3f ns of slew gets buffer %s." \
      [$inst getName] $term $slew [$buffer getName]]
  }
}
