# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, in a session of its own
# ----------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database in
# memory, so nothing that extracts may write the database afterwards.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
read_db $::env(ARGYLE_EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ARGYLE_EXTRACT_SPEF)
