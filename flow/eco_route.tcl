# DETAILED ROUTE OF THE ECO
# The wires of every signal and clock net are removed and the whole block is
# routed again on the global route of flow/eco_repair.tcl, then filled.
# Routing only the changed nets around the old wires never ended cleanly:
# at 70cb1b5 and 20d749e it stopped on DRT-1231 at cells that the ECO had not
# touched, on DRT-0206 at nets that it had torn up, and once completed with
# two nets left without wires.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 994 "Wires of $removed nets removed"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# The route can complete with nets still open, so each one is named.
if { ![design_is_routed -verbose] } {
  error "The ECO route left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
