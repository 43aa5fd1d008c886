# ECO ON THE ROUTED DATABASE
# Repairs what routing left: port buffers, clock pin slew, signal slew,
# setup and hold, with the parasitics of the routed wires. Only new
# and changed cells are legalised, and the wires of every net whose pins
# changed or moved are removed before the global route.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MOUSEHOLE_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]


proc report_stage { label } {
  foreach corner {slow fast} {
    puts [format "ECO %-8s %s setup WNS %8.1f ps TNS %10.1f ps hold WNS %8.1f ps TNS %10.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts "ECO $label slew violations [sta::max_slew_violation_count] capacitance violations\
    [sta::max_capacitance_violation_count]"
}

# Instance, pin and location of every pin on each signal and clock net.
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

proc cell_signatures { block } {
  set signatures [dict create]
  foreach inst [$block getInsts] {
    dict set signatures [$inst getName] "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
  }
  return $signatures
}

# A buffer at the centre of each group of sinks, grouped by net and by
# 40 um columns, takes those sinks off the net.
proc buffer_sink_groups { pins buffer_cell prefix } {
  set groups [dict create]
  foreach pin $pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    set x [lindex $location 1]
    set y [lindex $location 2]
    dict lappend groups "$net [expr {int($x / 40000)}]" [list $pin $x $y]
  }
  set index 0
  dict for {key sinks} $groups {
    set net [lindex $key 0]
    set group_pins {}
    set x 0
    set y 0
    foreach sink $sinks {
      lappend group_pins [lindex $sink 0]
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    set location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $group_pins -location $location \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    utl::info FLW 983 "${prefix}_buffer_$index drives $count sinks on $net"
    incr index
  }
}

# Parasitics of the routed wires, from flow/eco_extract.tcl
read_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
report_stage "routed"
set nets_before [net_signatures $block]
set cells_before [cell_signatures $block]
remove_fillers

# PORT BUFFERS
# Placement buffers every port already, so this adds one only where a later
# step left a port meeting logic directly.
source $::env(MOUSEHOLE_ROOT)/flow/port_buffers.tcl

# CLOCK PIN SLEW
# A few registers hang on a tree net far from its driver: the transmit reset
# synchronizer and the root gate's request synchronizer share one balance net
# across 170 um. Sinks over 70 ps at the slow corner, about 55 ps at the
# typical one, get a buffer at the centre of their group on that net.
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 70.0 } {
    lappend slow_clock_pins $pin
  }
}
buffer_sink_groups $slow_clock_pins BUFx4_ASAP7_75t_L clock_slew
report_stage "buffers"

# SLEW, CAPACITANCE, SETUP, HOLD
# New nets are estimated without wires until they are routed, so the repair
# keeps a fifth of the slew limit in hand.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
repair_design_helper
report_stage "design"

# FAR SINKS NEAR THE SLEW LIMIT
# The repair estimates the nets that it builds without wires. The test_mode
# nets to the leaf clock gates' test enables, which it had built at placement
# from the transmit band across to the builder, left 16 SE pins at up to
# 0.36 ns at 20d749e, and after one buffering here 12 more at 0.33 ns at the
# fast corner in sign-off, where the flow read 0.315 ns. Pins over the limit
# less the repair's margin get a buffer at the centre of their group, ahead
# of the setup and hold repair, which then sees the new buffers. The limit is
# tightened for the report only and then set back to the library's.
set library_slew_limit 320.0
set_max_transition [expr {$library_slew_limit * (100 - $::env(SLEW_MARGIN)) / 100.0}] [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set report_pins {}
set slew_pins {}
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
    lappend report_pins [get_pins $name]
  }
}
if { [llength $report_pins] != [sta::max_slew_violation_count] } {
  utl::error FLW 984 "[llength $report_pins] slew pins read from the report, [sta::max_slew_violation_count] counted"
}
foreach pin $report_pins {
  if { [get_property $pin direction] eq "input" } {
    lappend slew_pins $pin
  }
}
puts $slew_report
set_max_transition $library_slew_limit [current_design]
buffer_sink_groups $slew_pins BUFx4_ASAP7_75t_L far_slew
report_stage "far sinks"

# CFG AND TX PAIR
# The tree stage centres the cfg registers' arrival window on the tx one
# with estimated wires. Routed and extracted at bfe26c5, tx came 15.6 ps
# later and cfg 7.9 ps earlier, and the two spread over 83.5 ps at the
# slow corner against the 80 ps limit. Buffers go into the cfg chain at the
# pin, one at a time, while that lowers the larger of the two corners'
# spreads. Their short nets stay unextracted until the final extraction.
source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
source $::env(MOUSEHOLE_ROOT)/flow/clock_latency.tcl
source $::env(MOUSEHOLE_ROOT)/flow/cfg_chain.tcl
set ::cfg_chain_buffers(cfg_eco) 0
set pairs [list [cfg_pair slow] [cfg_pair fast]]
utl::info FLW 979 [format "cfg/tx spread %.1f ps slow, %.1f ps fast" {*}$pairs]
for { set extra 0 } { $extra < 4 } { incr extra } {
  delay_cfg_tree 1 cfg_eco
  set trial [list [cfg_pair slow] [cfg_pair fast]]
  utl::info FLW 979 [format "cfg/tx spread %.1f ps slow, %.1f ps fast with %d more cfg buffers" {*}$trial \
    $::cfg_chain_buffers(cfg_eco)]
  if { [tcl::mathfunc::max {*}$trial] >= [tcl::mathfunc::max {*}$pairs] } {
    remove_cfg_buffer cfg_eco
    break
  }
  set pairs $trial
}
utl::info FLW 980 [format "cfg/tx spread %.1f ps slow, %.1f ps fast after %d more cfg buffers" {*}$pairs \
  $::cfg_chain_buffers(cfg_eco)]
report_stage "cfg chain"

repair_timing_helper -setup
report_stage "setup"

# Under the flow's setup margin of 50 ps nearly every hold fix is refused
# (RSZ-0064), as it was after the tree. The routed wires are extracted here,
# so hold is repaired down to 10 ps of setup slack.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
report_stage "hold"

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set cells_after [cell_signatures $block]
set locked {}
dict for {name signature} $cells_after {
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq $signature } {
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
set nets_after [net_signatures $block]
set changed 0
dict for {name pins} $nets_after {
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 981 "$changed nets to route again"

# GLOBAL ROUTE
# In a new session the router routes the nets without wires around the
# routed ones. An incremental route started in this session ran for over
# half an hour in maze routing without finishing.
source $::env(FASTROUTE_TCL)
source $::env(MOUSEHOLE_ROOT)/flow/grt_layers.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
