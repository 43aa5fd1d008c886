source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
source $::env(MOUSEHOLE_ROOT)/flow/clock_latency.tcl

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin joins the leaf net of its former clock net's tree
# whose registers lie nearest to it, so that it is clocked with them.
proc leaf_nets_below { net } {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops {}
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      } elseif { [regexp {^(SDFH|DFF)} $master] } {
        lappend flops $inst
      }
    }
    if { [llength $flops] } {
      lappend leaves [list $current $flops]
    }
  }
  return $leaves
}

proc nearest_leaf { net inst } {
  lassign [center_of $inst] macro_x macro_y
  set best $net
  set best_distance ""
  foreach leaf [leaf_nets_below $net] {
    lassign $leaf leaf_net flops
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign [center_of $flop] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set distance [expr { abs($sum_x / [llength $flops] - $macro_x) + abs($sum_y / [llength $flops] - $macro_y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
foreach entry $::macro_clock_nets {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set leaf [nearest_leaf [$block findNet $net_name] $inst]
  [$inst findITerm $pin] connect $leaf
  utl::info FLW 971 "$inst_name/$pin on [$leaf getName]"
}
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(MOUSEHOLE_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]

# CFG BALANCED TO TX
# clk_cfg and clk_tx are timed together, so the cfg tree's root takes
# buffers until its registers' mean arrival meets that of the tx registers.
proc mean_arrival { port } {
  lassign [domain_registers $port] flops macros
  return [lindex [arrival_figures $flops $port slow] 2]
}
set mux_output [[[$block findInst u_cfg_clock_mux.u_cell] findITerm Y] getNet]
set target [mean_arrival clk_tx]
for { set step 0 } { $step < 24 } { incr step } {
  set cfg [mean_arrival clk_cfg]
  utl::info FLW 972 "Mean arrival at the slow corner: clk_tx [format %.1f $target] ps, clk_cfg [format %.1f $cfg] ps"
  if { $cfg > $target - 10.0 } {
    break
  }
  set mux [$block findInst u_cfg_clock_mux.u_cell]
  lassign [center_of $mux] x y
  insert_buffer -net [$mux_output getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name cfg_balance_$step -net_name cfg_balance_net_$step
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
