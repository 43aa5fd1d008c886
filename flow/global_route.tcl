# GLOBAL ROUTE
# M6 is the only east-west layer over the history macros, and the event log's
# read data and the encoder's nets cross them there. On the tree stage of
# b1235cf the route ended with 2 overflow on M6 after 30 iterations, in the
# channel between bank0_slice1 and bank1_slice1 at y 85.5 um, where the
# receive trunk and the transmit root net cross it with their wide rules; 100
# iterations did no better. The route hands what is left to the detailed
# router, which resolves it or reports it. The flow's own step would repair
# after the route and end each repair with an incremental route, which takes
# no such allowance and fails, so the ECO stage repairs on the routed
# parasitics instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(MOUSEHOLE_ROOT)/flow/grt_setup.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

source $::env(MOUSEHOLE_ROOT)/flow/grt_final.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
