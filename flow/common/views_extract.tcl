# Parasitics of a final layout at one sign-off corner, for the hand-off views

set corner $::env(VIEWS_CORNER)
set factor $::env(VIEWS_RC_FACTOR)

# Only this corner's Liberty is loaded, for the read-back below.
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

# A database without detailed routing would give a SPEF of pin caps alone.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed == 0 } {
  error "$::env(VIEWS_DB) has no detailed routing"
}

# Extraction
# The platform's rules hold one nominal model (index 0). Sign-off scales its
# capacitance by corner, so we do the same with adjust_rc.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(VIEWS_SPEF)

# Read-back
# Every net and pin of the file must be found in the database that the
# netlist was written from. The make rule fails on any warning here.
read_spef -corner $corner $::env(VIEWS_SPEF)

puts "views $corner: $routed routed nets, capacitance x$factor, [file size $::env(VIEWS_SPEF)] bytes"
