# TIMING REPAIR AFTER THE TREE
# Runs on the built tree with both corners loaded and clock_tree_built set,
# so port budgets count from the mean arrival at the port registers.
# The constraints are read from the source, not from the tree step's copy,
# so that a change to them needs no new tree.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MOUSEHOLE_ROOT)/flow/clock_wires.tcl
set ::clock_tree_built 1
read_sdc $::env(MOUSEHOLE_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_clock_parasitics
set_dont_use $::env(DONT_USE_CELLS)

proc report_stage { label } {
  foreach corner {slow fast} {
    puts [format "REPAIR %-8s %s setup WNS %8.1f ps TNS %10.1f ps hold WNS %8.1f ps TNS %10.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_stage "before"

# SLEW AND CAPACITANCE
# The leaf gate copies of the tree load their enable nets far more than the
# single gates of placement did.
repair_design_helper
report_stage "design"

# SETUP, THEN HOLD
# Setup is repaired past the flow's margin. Hold is repaired with no setup
# margin: with the setup margin of 50 ps, repair_timing inserted 34 hold
# buffers for 2,139 failing endpoints and stopped (RSZ-0064), since nearly
# every hold fix would have taken a path below the margin.
repair_timing_helper -setup
report_stage "setup"
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
report_stage "hold"

detailed_placement
check_placement -verbose
estimate_clock_parasitics
report_stage "legal"

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_cts_repair.sdc
