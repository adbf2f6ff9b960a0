# Boxes of the placed top by group, for picture.py
#   CADC_PICTURE_DB    database
#   CADC_PICTURE_BOXES text file to write: group x0 y0 x1 y1 in um

read_db $::env(CADC_PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set out [open $::env(CADC_PICTURE_BOXES) w]

proc put_box { out group rect dbu } {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr { [$rect xMin] / $dbu }] [expr { [$rect yMin] / $dbu }] \
    [expr { [$rect xMax] / $dbu }] [expr { [$rect yMax] / $dbu }]]
}

put_box $out die [$block getDieArea] $dbu
foreach blockage [$block getBlockages] {
  put_box $out keepout [$blockage getBBox] $dbu
}

# Groups by instance name, most specific first
set groups {
  tile u_tile*
  sram *u_macro
  capture *u_bank.dout*
  feeder *u_feeder.*
  ring {u_ring_ctrl.* u_ring_reset_sync.* ring_*}
  core_ring u_ring_core.*
  row u_row_ctrl.*
  pixel {pix_*}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [string match sg13g2_fill* [$master getName]] } {
    continue
  }
  set group other
  foreach {candidate patterns} $groups {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set group $candidate
        break
      }
    }
    if { $group ne "other" } {
      break
    }
  }
  put_box $out $group [$inst getBBox] $dbu
}
# Signal ports only: a supply port's box spans the whole grid.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    put_box $out pin [$bpin getBBox] $dbu
  }
}
close $out
