# GLOBAL ROUTE
# The route must end without overflow, since each repair below ends with an
# incremental route that allows none. On the tree stage of b1235cf the route
# kept 2 overflow on M6, in the channel between bank0_slice1 and bank1_slice1
# where the transmit root cluster stood and both trunks crossed; the root
# now stands in the north band (flow/clock_trunk.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(MOUSEHOLE_ROOT)/flow/grt_setup.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# REPAIR ON GLOBAL ROUTE PARASITICS
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source $::env(MOUSEHOLE_ROOT)/flow/grt_final.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
