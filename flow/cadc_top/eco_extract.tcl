# Parasitics of the ECO's input at both corners, in a session of their own
#
# Extraction leaves the database's wires in a form that the router cannot read
# back: in the same session, detailed_route then stops on DRT-1010. The ECO
# reads these files instead. Sign-off scales the capacitance of the platform's
# one nominal model by 1.12 at slow and 0.88 at fast, and so do we.

read_db $::env(RESULTS_DIR)/5_eco_in.odb
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/5_eco_in_$corner.spef
}
