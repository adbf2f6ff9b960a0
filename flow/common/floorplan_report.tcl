# Floorplan facts of a placed database as JSON, for scripts/check_floorplan.py
#   CADC_REPORT_DB    database to read
#   CADC_REPORT_JSON  file to write
#   CADC_SCAN_INS     scan input ports, one chain each
#   CADC_SCAN_OUTS    scan output ports

source $::env(CADC_HOME)/flow/common/scan.tcl

read_db $::env(CADC_REPORT_DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]

proc um { value } {
  global dbu
  return [format %.3f [expr { $value / $dbu }]]
}

proc box { rect } {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc text { value } {
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc list_of { items } {
  return "\[[join $items {, }]\]"
}

proc overlaps { rect area } {
  lassign $area x0 y0 x1 y1
  return [expr { [$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax] }]
}

# Fill, decap and the like carry no signal pin.
proc physical_only { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]

# Keep-outs: hard placement blockages and macro halos
set keepouts {}
set blockages {}
foreach blockage [$block getBlockages] {
  set rect [$blockage getBBox]
  lappend blockages "{\"box\": [box $rect], \"soft\": [expr { [$blockage isSoft] ? "true" : "false" }]}"
  if { ![$blockage isSoft] } {
    lappend keepouts [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set rect [$inst getBBox]
  set halo [$inst getHalo]
  set halo_text null
  if { $halo ne "NULL" } {
    set halo_text "\[[um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]]\]"
    lappend keepouts [list [expr { [$rect xMin] - [$halo xMin] }] [expr { [$rect yMin] - [$halo yMin] }] \
      [expr { [$rect xMax] + [$halo xMax] }] [expr { [$rect yMax] + [$halo yMax] }]]
  }
  lappend macros "{\"name\": [text [$inst getName]], \"master\": [text [$master getName]],\
    \"orient\": [text [$inst getOrient]], \"status\": [text [$inst getPlacementStatus]],\
    \"box\": [box $rect], \"halo\": $halo_text}"
}

# Standard cells: area, and any outside the core or in a keep-out
set cell_area 0.0
set cells 0
set outside 0
set in_keepout 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [physical_only $master] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  set rect [$inst getBBox]
  # Global placement may leave a cell across the core edge until it is
  # legalized, so its centre counts here.
  lassign [scan::center $inst] x y
  if { $x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax] } {
    incr outside
  }
  foreach keepout $keepouts {
    if { [overlaps $rect $keepout] } {
      incr in_keepout
      break
    }
  }
}

# Ports: every pin shape with its layer
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend shapes "{\"layer\": [text [[$shape getTechLayer] getName]], \"box\": [box $shape]}"
    }
  }
  lappend ports "{\"name\": [text [$bterm getName]], \"direction\": [text [$bterm getIoType]],\
    \"use\": [text [$bterm getSigType]], \"shapes\": [list_of $shapes]}"
}

# Supply wiring by layer. Min-area patches that pdngen adds to via stacks
# (DRCFILL) belong to the vias.
set grid {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL" } {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  set counts {}
  dict for {layer count} $layers {
    lappend counts "[text $layer]: $count"
  }
  lappend grid "[text [$net getName]]: {[join $counts {, }]}"
}

# Flip-flops and scan chains
set scan_flops [llength [scan::scan_flops $block]]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && ![scan::is_scan_flop $inst] } {
    incr plain_flops
  }
}
set chains {}
foreach chain [scan::trace $::env(CADC_SCAN_INS) $::env(CADC_SCAN_OUTS)] {
  set flops {}
  set xs {}
  foreach flop [dict get $chain flops] {
    lappend flops [text $flop]
    lappend xs [um [lindex [scan::center [$block findInst $flop]] 0]]
  }
  set clocks {}
  foreach clock [dict get $chain clocks] {
    lappend clocks [text $clock]
  }
  lappend chains "{\"in\": [text [dict get $chain in]], \"out\": [text [dict get $chain out]],\
    \"clocks\": [list_of $clocks], \"flops\": [list_of $flops], \"x_um\": [list_of $xs]}"
}

set out [open $::env(CADC_REPORT_JSON) w]
puts $out "{"
puts $out "  \"design\": [text [$block getName]],"
puts $out "  \"database\": [text $::env(CADC_REPORT_DB)],"
puts $out "  \"die\": [box [$block getDieArea]],"
puts $out "  \"core\": [box $core],"
puts $out "  \"rows\": [llength [$block getRows]],"
puts $out "  \"cells\": $cells,"
puts $out "  \"cell_area_um2\": [format %.3f $cell_area],"
puts $out "  \"cells_outside_core\": $outside,"
puts $out "  \"cells_in_keepouts\": $in_keepout,"
puts $out "  \"blockages\": [list_of $blockages],"
puts $out "  \"macros\": [list_of $macros],"
puts $out "  \"grid\": {[join $grid {, }]},"
puts $out "  \"scan_flops\": $scan_flops,"
puts $out "  \"plain_flops\": $plain_flops,"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \],"
puts $out "  \"chains\": \[\n    [join $chains ",\n    "]\n  \]"
puts $out "}"
close $out
utl::info FLW 930 "Floorplan report written to $::env(CADC_REPORT_JSON)."
