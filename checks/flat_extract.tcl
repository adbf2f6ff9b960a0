# Parasitics of one level from its routed database, for the flat sessions

read_db $::input(db)

# A database without detailed routing would give a SPEF of pin caps alone.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed == 0 } {
  error "$::input(db) has no detailed routing"
}
puts "nets with routing: $routed"

# The platform's rules hold a single model (index 0), so both corners read
# this one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::input(rules)
write_spef $::input(spef)
