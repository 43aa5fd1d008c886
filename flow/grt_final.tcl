# CLOCK LAYERS AFTER REPAIR
# The incremental routes that follow each repair at this stage route a
# changed net without the clock layer range. A tree net whose leaf gates had
# moved by a site came back with 25 um of M4 on the block of 0e87b8a, so
# every net is routed once more from scratch before detailed routing.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
