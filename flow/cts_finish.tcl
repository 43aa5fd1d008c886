source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
source $::env(MOUSEHOLE_ROOT)/flow/clock_latency.tcl
source $::env(MOUSEHOLE_ROOT)/flow/clock_wires.tcl
source $::env(MOUSEHOLE_ROOT)/flow/cfg_chain.tcl

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin is clocked with the leaf net of its former clock
# net's tree whose registers lie nearest to it.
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

# A macro clock pin loads a leaf net like a dozen registers and lies
# further off, so it gets a leaf buffer of its own beside the pin. The
# macros' inputs need about 50 ps of hold, and hung one level above the
# leaves, beside the nearest leaf buffer, the history macros arrived 37 to
# 123 ps after the tx mean and took most of the hold buffers of the write
# data. The buffer is therefore driven from two levels above the nearest
# leaf net, so that the macro is clocked ahead of its registers.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $::macro_clock_nets {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set leaf [nearest_leaf [$block findNet $net_name] $inst]
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set driver [[$parent getFirstOutput] getInst]
  if { [string match BUF* [[$driver getMaster] getName]] } {
    set parent [[$driver findITerm A] getNet]
  }

  # A macro far from every register of its clock, such as the event log's
  # cfg read port at the east edge, gets repeaters on the way, as a long
  # tree branch does. Without them its buffer hung on the cfg root 313 um
  # away and the read clock arrived 200 ps after the cfg mean.
  set box [[$inst findITerm $pin] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  lassign [center_of [[$parent getFirstOutput] getInst]] from_x from_y
  set parent [repeat_wire macro $parent $from_x $from_y [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }]]
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_[incr ::clock_macro_buffers]]
  set net [odb::dbNet_create $block clock_macro_net_$::clock_macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  place_at $buffer {*}[free_point [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  [$inst findITerm $pin] connect $net
  utl::info FLW 971 "$inst_name/$pin beside [$leaf getName], from [$parent getName]"
}
global_connect
estimate_clock_parasitics

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(MOUSEHOLE_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_clock_parasitics
source $::env(MOUSEHOLE_ROOT)/flow/clock_balance.tcl

# CFG BALANCED TO TX
# clk_cfg and clk_tx are timed together, and their registers count as one
# set in the pair's skew, so a chain of buffers after the clk_cfg pin
# delays the cfg tree until the centre of its registers' arrival window
# meets that of the tx registers. With the cfg mean 10 ps below the tx mean,
# as the flow first set it, the tree with the three-stage receive trunk
# had its earliest cfg register 16 ps ahead of the earliest tx one, and
# the pair spread over 71.1 ps against tx's own 54.7 ps at the slow corner.
# A buffer's delay depends on its load, so each round adds a third of what
# the last round's delay per buffer asks for. After the multiplexer, the
# first buffer of the chain would drive the whole cfg tree: on the fifth
# placement 21 buffers there took the cfg mean to 783.7 ps against a target
# of 356.3 ps. The chain is SLVT like the tx trunk and root cells: an LVT
# chain sized at the slow corner left cfg 40.8 ps ahead of tx at the fast
# one, since LVT cells speed up more.
set ::cfg_chain_buffers(cfg_balance) 0
set target [window_centre clk_tx slow]
set cfg [window_centre clk_cfg slow]
set per_buffer 15.0
for { set round 0 } { $round < 6 && $cfg < $target - $per_buffer / 2 } { incr round } {
  set count [expr { max(1, int(($target - $cfg) / $per_buffer / 3)) }]
  delay_cfg_tree $count cfg_balance
  estimate_clock_parasitics
  set later [window_centre clk_cfg slow]
  set per_buffer [expr { max(($later - $cfg) / $count, 1.0) }]
  set cfg $later
}
utl::info FLW 972 [format "Arrival window centre at the slow corner: clk_tx %.1f ps, clk_cfg %.1f ps after %d buffers" \
  $target $cfg $::cfg_chain_buffers(cfg_balance)]

# The chain is sized at the slow corner, where the cfg path's cells slow
# down more than the tx path's long trunk wire does, so cfg still arrives
# early at the fast corner. Buffers are added one at a time while that
# lowers the larger of the two corners' differences from the target.
proc cfg_offsets { } {
  set offsets {}
  foreach corner {slow fast} {
    set tx [window_centre clk_tx $corner]
    set cfg [window_centre clk_cfg $corner]
    utl::info FLW 975 [format "Arrival window centre at the %s corner: clk_tx %.1f ps, clk_cfg %.1f ps" $corner $tx $cfg]
    lappend offsets [expr { $cfg - $tx }]
  }
  return $offsets
}

set offsets [cfg_offsets]
set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr { abs($offset) } }]]
for { set extra 0 } { $extra < 6 && [lindex $offsets 1] < 0 } { incr extra } {
  delay_cfg_tree 1 cfg_balance
  estimate_clock_parasitics
  set trial [cfg_offsets]
  set trial_worst [tcl::mathfunc::max {*}[lmap offset $trial { expr { abs($offset) } }]]
  if { $trial_worst >= $worst } {
    # One buffer too many: take it off again.
    remove_cfg_buffer cfg_balance
    estimate_clock_parasitics
    break
  }
  set offsets $trial
  set worst $trial_worst
}
utl::info FLW 976 [format "cfg window centre against tx after %d buffers: %+.1f ps slow, %+.1f ps fast" \
  $::cfg_chain_buffers(cfg_balance) {*}[cfg_offsets]]

# SCAN CLOCK LINES
# The port buffer of scan_clk drove both controllers' scan gates and the cfg
# multiplexer over one net, 204 um to the tx controller and 322 um to the rx
# one. On the fourth tree trial that wire took 165 ps at the fast corner to
# the tx controller, and wire delay scales less between corners than cell
# delay, so no chain of cells could balance the domains in shift at both
# corners. Each load now gets its own line of repeaters.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_clk] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_net [[$port_buffer findITerm Y] getNet]
lassign [center_of $port_buffer] from_x from_y
set scan_loads {}
foreach iterm [$scan_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend scan_loads $iterm
  }
}
foreach iterm $scan_loads {
  lassign [center_of [$iterm getInst]] to_x to_y
  $iterm disconnect
  $iterm connect [repeat_wire scan $scan_net $from_x $from_y $to_x $to_y]
}
estimate_clock_parasitics

# SCAN CLOCK BALANCED AT CFG
# In shift the cfg registers take scan_clk through the cfg multiplexer alone,
# while the tx registers take it after the controller's gates and the tx
# tree. On the fourth tree trial's database, with the lines above, cfg was
# 118 ps ahead at both corners, and every cfg to tx path of the shift needed
# that much hold delay (the schedule macros' write data missed by 98 ps). A buffer chain on
# the multiplexer's scan clock input brings cfg's mean arrival to tx's,
# one buffer at a time while the larger of the two corners' offsets shrinks.
# scan_clk runs at 100 MHz, so the chain costs no setup.
lassign [domain_registers clk_tx] ::scan_tx_flops macros
lassign [domain_registers clk_cfg] ::scan_cfg_flops macros
proc scan_offsets { } {
  global scan_tx_flops scan_cfg_flops
  set offsets {}
  foreach corner {slow fast} {
    set tx [lindex [arrival_figures $scan_tx_flops scan_clk $corner] 2]
    set cfg [lindex [arrival_figures $scan_cfg_flops scan_clk $corner] 2]
    lappend offsets [expr { $cfg - $tx }]
  }
  return $offsets
}

proc delay_scan_cfg { count } {
  set mux [[ord::get_db_block] findInst u_cfg_clock_mux.u_cell]
  for { set step 0 } { $step < $count } { incr step } {
    set net [[$mux findITerm B1] getNet]
    set index [incr ::scan_balance_buffers]
    insert_buffer -net [$net getName] -load_pins [get_pins u_cfg_clock_mux.u_cell/B1] \
      -buffer_cell BUFx4_ASAP7_75t_SL -location [center_of $mux] \
      -buffer_name scan_cfg_balance_$index -net_name scan_cfg_balance_net_$index
  }
  estimate_clock_parasitics
}

# Half of the fast corner's offset goes in at once, at about 15 ps a buffer
# there, since every trial costs a timing update of the whole block.
set ::scan_balance_buffers 0
set offsets [scan_offsets]
utl::info FLW 977 [format "scan_clk at cfg against tx: %+.1f ps slow, %+.1f ps fast" {*}$offsets]
set first [expr { int(-[lindex $offsets 1] / 15.0 / 2.0) }]
if { $first > 0 } {
  delay_scan_cfg $first
  set offsets [scan_offsets]
}
set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr { abs($offset) } }]]
while { $::scan_balance_buffers < 24 && [lindex $offsets 1] < 0 } {
  delay_scan_cfg 1
  set trial [scan_offsets]
  set trial_worst [tcl::mathfunc::max {*}[lmap offset $trial { expr { abs($offset) } }]]
  if { $trial_worst >= $worst } {
    # The last buffer lengthened the worse offset: take it off again.
    set load [[[ord::get_db_block] findInst u_cfg_clock_mux.u_cell] findITerm B1]
    set buffer [[[$load getNet] getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    set output [$load getNet]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr ::scan_balance_buffers -1
    estimate_clock_parasitics
    set offsets [scan_offsets]
    break
  }
  set offsets $trial
  set worst $trial_worst
}
utl::info FLW 978 [format "scan_clk at cfg against tx after %d buffers: %+.1f ps slow, %+.1f ps fast" \
  $::scan_balance_buffers {*}$offsets]

source $::env(MOUSEHOLE_ROOT)/flow/scan_restitch.tcl
detailed_placement
estimate_clock_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
