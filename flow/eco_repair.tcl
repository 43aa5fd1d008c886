# ECO ON THE ROUTED DATABASE
# Repairs the setup and hold misses left after routing, with parasitics
# extracted from the routed wires. New and moved cells are legalised, the
# wires of every net whose pins changed or moved are removed, and only those
# nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract_routed { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc report_stage { label } {
  foreach corner {slow fast} {
    puts [format "ECO %-8s %s setup WNS %8.1f ps TNS %10.1f ps hold WNS %8.1f ps TNS %10.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# PIN SIGNATURE OF EACH NET
# The instance, pin and location of every pin on the net.
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract_routed
report_stage "routed"

# REPAIR
set before [net_signatures $block]
remove_fillers
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# WIRES TO ROUTE AGAIN
set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 981 "$changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routed
report_stage "eco"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
