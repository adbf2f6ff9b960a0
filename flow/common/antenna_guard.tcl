# Antenna diodes where a net crosses a hardened block's edge
#
# OpenROAD's abstract of a hardened block carries no antenna values, so the
# top's wire into a block pin and the block's own gate behind it are never
# checked together. A diode beside each such gate covers both levels.

namespace eval antenna {
  variable diode_master sg13g2_antennanp
  variable count 0
}

proc antenna::add_beside { iterm } {
  variable diode_master
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $master "antenna_guard_$count"]
  incr count
  set box [$inst getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
}

# Inputs of a gate that a net reaches, leaving out macros and other diodes
proc antenna::gate_sinks { net } {
  variable diode_master
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $diode_master } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# In a block's own run: the gates behind every signal input port
proc antenna::guard_inputs { } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach iterm [antenna::gate_sinks $net] {
      antenna::add_beside $iterm
    }
  }
}

# In the top: the gates that a block's outputs drive
proc antenna::guard_block_loads { master_name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach sink [antenna::gate_sinks $net] {
        antenna::add_beside $sink
      }
    }
  }
}

# Legalize the new diodes and tie them to the grid
proc antenna::finish { } {
  variable count
  utl::info FLW 960 "Antenna diodes added beside block pins: $count."
  detailed_placement
  check_placement -verbose
  source $::env(CADC_HOME)/flow/common/supplies.tcl
}
