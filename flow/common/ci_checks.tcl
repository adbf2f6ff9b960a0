# Checks on a placed database for CI
#   CADC_CHECK_DB    database to read
#   CADC_CHECK_LIBS  Liberty files, slow corner
#   CADC_CHECK_SDC   constraints of one mode
#   CADC_CHECK_GRID  1 to check the supply nets and macros too
# The caller fails the run on any line that starts with "Warning:" or
# "[WARNING", and unless the last line says the checks ended.

foreach lib $::env(CADC_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CADC_CHECK_DB)
set block [ord::get_db_block]

# Constraints of the mode: every name must match and every endpoint be timed
puts "Reading $::env(CADC_CHECK_SDC)"
read_sdc $::env(CADC_CHECK_SDC)
check_setup -verbose

if { $::env(CADC_CHECK_GRID) } {
  # Supplies: the grid in one piece, and every cell's supply pins on it.
  # Cells are not legalized yet, so the grid is checked without them.
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set use [[$iterm getMTerm] getSigType]
      if { $use in {POWER GROUND} } {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne $use } {
          incr loose
        }
      }
    }
  }
  if { $loose } {
    puts "Warning: $loose supply pins are on no supply net of their kind."
  }

  # Macros: fixed, inside the die, on the manufacturing grid, apart
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set rect [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      puts "Warning: macro $name is [$inst getPlacementStatus]."
    }
    if { [$rect xMin] < [$die xMin] || [$rect yMin] < [$die yMin]
         || [$rect xMax] > [$die xMax] || [$rect yMax] > [$die yMax] } {
      puts "Warning: macro $name leaves the die."
    }
    lassign [$inst getLocation] x y
    if { $x % $grid || $y % $grid } {
      puts "Warning: macro $name at $x $y is off the manufacturing grid."
    }
    foreach other $macros {
      if { $other eq $inst || [$other getName] < $name } {
        continue
      }
      set box [$other getBBox]
      if { [$rect xMin] < [$box xMax] && [$box xMin] < [$rect xMax]
           && [$rect yMin] < [$box yMax] && [$box yMin] < [$rect yMax] } {
        puts "Warning: macros $name and [$other getName] overlap."
      }
    }
  }
  puts "Macros checked: [llength $macros]"
}

puts "CI checks ended"
