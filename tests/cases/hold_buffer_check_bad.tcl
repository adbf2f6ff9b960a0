# Adds 2,500 unplaced delay cells named as hold buffers, over 8% of either form's tile
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for { set index 0 } { $index < 2500 } { incr index } {
  odb::dbInst_create $block $master hold[expr { 900000 + $index }]
}
