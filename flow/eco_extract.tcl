# PARASITICS OF THE ROUTED DATABASE
# Extracted in a session of its own, because extraction drops the router's
# patches from the database that the ECO goes on to route.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
