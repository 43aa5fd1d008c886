# LEAF BALANCING
# The tree below each root gate is balanced in levels, not in delay:
# registers behind a leaf gate arrive later than those on the tree itself
# by the gate's delay, branches with repeaters later still, and the
# free-running registers early. The cfg tree is balanced in itself here,
# and moved onto the tx mean afterwards. Registers that arrive more than
# balance_window ps before the latest register of their domain, at the
# slow corner, get a chain of delay buffers ahead of them, one chain per
# leaf net and round. The latest arrival, and so the insertion delay, does
# not change.
set balance_window 55.0
set balance_cell BUFx4_ASAP7_75t_L

proc balance_leaves { port window cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  for { set round 0 } { $round < 4 } { incr round } {
    lassign [domain_registers $port] flops macros
    # Arrivals exist only once the timer has searched both ways.
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set arrival {}
    foreach pin $flops {
      set time [clock_arrival $pin $port slow max]
      if { $time ne "" } {
        dict set arrival $pin $time
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set floor [expr { $latest - $window }]

    # Early registers by leaf net, each net's latest register kept below
    # the domain's latest after one more buffer.
    set early {}
    set net_latest {}
    dict for {pin time} $arrival {
      lassign [split $pin /] inst_name
      set net [[[$block findInst $inst_name] findITerm CLK] getNet]
      set name [$net getName]
      if { ![dict exists $net_latest $name] || $time > [dict get $net_latest $name] } {
        dict set net_latest $name $time
      }
      if { $time < $floor } {
        dict lappend early $name $pin
      }
    }
    set inserted 0
    dict for {name pins} $early {
      if { [dict get $net_latest $name] > $latest - 15.0 } {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [center_of [$block findInst [lindex [split $pin /] 0]]] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set count [llength $pins]
      # About 25 ps a buffer, so a group far below the floor gets a chain.
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins { dict get $arrival $pin }]]
      set room [expr { $latest - 15.0 - [dict get $net_latest $name] }]
      set chain [expr { max(1, int(min($floor - $earliest, $room) / 25.0)) }]
      set net [$block findNet $name]
      for { set link 0 } { $link < $chain } { incr link } {
        set index [incr ::clock_balance_buffers]
        set buffer [odb::dbInst_create $block $master clock_balance_$index]
        set output [odb::dbNet_create $block clock_balance_net_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        place_at $buffer [expr { $sum_x / $count }] [expr { $sum_y / $count }]
        set net $output
        incr added
      }
      foreach pin $pins {
        set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      incr inserted
    }
    utl::info FLW 973 [format "%s round %d: latest %.1f ps, %d leaf nets delayed" $port $round $latest $inserted]
    if { $inserted == 0 } {
      break
    }
    estimate_clock_parasitics
  }
  return $added
}

set ::clock_balance_buffers 0
foreach port {clk_tx clk_rx clk_cfg} {
  set count [balance_leaves $port $balance_window $balance_cell]
  utl::info FLW 974 "$port: $count balancing buffers"
}
global_connect
estimate_clock_parasitics
