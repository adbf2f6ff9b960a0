# Before global placement: the SRAMs' interface registers in rows under their pins
#
# Every register that drives an SRAM input or takes an SRAM output is placed
# under the keep-out below the SRAM's pin face and held there. Left to the
# placer, the feeders of the lower banks of tile 1 went to strip B, on the far
# side of their SRAM, and their address and data nets detoured by up to 6 mm.

source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl

set block [ord::get_db_block]
set plan [geometry::compute]
set dbu [$block getDefUnits]
set keepout [expr { round([dict get $plan keepout] * $dbu) }]
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Six rows of registers under each SRAM, filled in turn in pin order, so that
# each register sits within about 30 um of its pin.
set register_rows 6

proc is_register { inst } {
  return [expr { [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" }]
}

# Registers on the SRAM's signal pins, with the pin's x
proc interface_registers { sram } {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq $sram || ![is_register $inst] } {
        continue
      }
      set wanted [expr { [$iterm isInputSignal] ? [$other isOutputSignal] : [[$other getMTerm] getName] eq "D" }]
      if { $wanted } {
        dict set found [$inst getName] [list $inst $pin_x]
      }
    }
  }
  return [dict values $found]
}

# Row of the core that starts at y, or NULL
set rows_by_y {}
foreach row [$block getRows] {
  lassign [$row getOrigin] - y
  dict set rows_by_y $y $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [[lindex [$block getRows] 0] getOrigin] row_x0 row_y0

set placed 0
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] ne $sram_master } {
    continue
  }
  set sram_box [$sram getBBox]
  set top_y [expr { [$sram_box yMin] - $keepout }]
  set first_row_y [expr { $row_y0 + int(floor(double($top_y - $row_y0) / $row_height) - 1) * $row_height }]

  set cursors [lrepeat $register_rows 0]
  set index 0
  foreach entry [lsort -integer -index 1 [interface_registers $sram]] {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set row_index [expr { $index % $register_rows }]
    set y [expr { $first_row_y - $row_index * $row_height }]
    if { ![dict exists $rows_by_y $y] } {
      utl::error FLW 980 "No row at y [expr { $y / double($dbu) }] under [$sram getName]."
    }
    set x [expr { $row_x0 + (($pin_x - $width / 2 - $row_x0) / $site_width) * $site_width }]
    set x [expr { max($x, [lindex $cursors $row_index]) }]
    lset cursors $row_index [expr { $x + $width }]
    $inst setOrient [[dict get $rows_by_y $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
    incr placed
  }
  utl::info FLW 981 "[$sram getName]: $index interface registers placed under the pins."
}
utl::info FLW 982 "SRAM interface registers placed: $placed."
