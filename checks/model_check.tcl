# Model session: the top with the tiles as their Liberty view, one mode at one corner

source [file join [file dirname [info script]] flat_common.tcl]

read_libraries [list cells_$::corner sram_$::corner model_$::corner]
# The early view, where the tile has one, serves min analysis.
if { [info exists ::input(model_early_$::corner)] } {
  read_liberty -min $::input(model_early_$::corner)
}
read_verilog $::input(top_v)
link_design cadc_top
puts "tiles: [llength [tile_instances]]"
restore_diodes $::input(top_spef)
read_spef $::input(top_spef)
read_constraints

write_summary $::out/summary.txt
set report $::out/timing.rpt
report_wns -max -digits 3 > $report
report_wns -min -digits 3 >> $report
write_tile_pins $::out/pins.tsv

set done [open $::out/done w]
close $done
