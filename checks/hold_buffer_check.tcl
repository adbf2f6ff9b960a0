# hold-buffer-check: area of the tile's hold buffers against its cell area

set hold_area_max_pct 8.0

read_db $::input(tile)
if { $::fault ne "" } {
  source $::fault
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by kind
# repair_timing names each hold buffer hold<N>, under the hierarchy of the
# net it splits (g_slot[0].u_queue/hold4884). Fillers and decaps hold no
# logic and are left out of the cell area.
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set masters {}
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match *decap* [$master getName]] || [$master isBlock] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
    dict incr masters [$master getName]
  } elseif { [string match sg13g2_dlygate* [$master getName]] } {
    incr other_delay_cells
  }
}
if { $cell_area == 0 } {
  error "no standard cells in $::input(tile)"
}

foreach {name count} $masters {
  puts [format "  %-24s %6d" $name $count]
}
puts "  delay cells under other names: $other_delay_cells"
set share [expr { 100.0 * $hold_area / $cell_area }]
set figure [format "%d hold buffers, %.1f um2 of %.1f um2 cell area (%.2f%%), limit %.1f%%" \
  $hold_count $hold_area $cell_area $share $hold_area_max_pct]
if { $share < $hold_area_max_pct } {
  puts "PASS hold-buffer-check: $figure"
} else {
  puts "FAIL hold-buffer-check: $figure"
}
