# DETAILED ROUTE OF THE ECO
# Routes the nets that flow/eco_repair.tcl left without wires, on its
# global route, then fills.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
# A failed route leaves the database as it was, and make removes the
# wires that it could not join (flow/eco_unroute.tcl) before a new session.
detailed_route {*}$route_args

if { ![design_is_routed] } {
  error "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
