# Parasitics of a routed database, for the engineering change

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)

# The kit has one set of extraction rules, so one SPEF serves the slow and
# the fast corner, as at sign-off.
# The extraction reorders the wires of the loaded database and drops the
# router's min-area patches (a test on run 14's routing: 138,555 patch
# rectangles in the DEF before, 165 after), so a session that extracts never
# writes the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
