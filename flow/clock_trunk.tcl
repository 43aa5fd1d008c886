# PLACEMENT HELPERS
set block [ord::get_db_block]

proc pin_centre { port } {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# A point moved off the macros, where cells can be placed, by the shortest
# step in x or y.
proc free_point { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin 3.0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] / double($dbu) - $margin }]
    set x1 [expr { [$box xMax] / double($dbu) + $margin }]
    set y0 [expr { [$box yMin] / double($dbu) - $margin }]
    set y1 [expr { [$box yMax] / double($dbu) + $margin }]
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set steps [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
        [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
      lassign [lindex [lsort -real -index 0 $steps] 0] step x y
    }
  }
  return [list $x $y]
}

# Locations of a domain's registers.
proc domain_sinks { port } {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match u_occ_* [$inst getName]] } {
      continue
    }
    if { [regexp {^(SDFH|DFF)} $master] && [clock_port_of_inst $inst CLK] eq $port } {
      lappend sinks [center_of $inst]
    }
  }
  return $sinks
}

# The point with the least largest Manhattan distance to the sinks: the
# centre of their extent in the rotated coordinates x + y and x - y.
proc sink_centre { sinks } {
  set sums {}
  set differences {}
  foreach sink $sinks {
    lassign $sink x y
    lappend sums [expr { $x + $y }]
    lappend differences [expr { $x - $y }]
  }
  set sum [expr { ([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0 }]
  set difference [expr { ([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0 }]
  return [list [expr { ($sum + $difference) / 2.0 }] [expr { ($sum - $difference) / 2.0 }]]
}

# ROOT CELLS
# The kit cells behind the wrappers are the smallest of their kind. Each
# controller's gate carries the root enable, and its OR drives the tree, so
# they are the largest of their kind, in SLVT.
proc resize { pattern master } {
  set found [[ord::get_db] findMaster $master]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set family [string range $master 0 2]
    if { [string match $pattern [$inst getName]] && [string match $family* [[$inst getMaster] getName]] } {
      $inst swapMaster $found
      incr count
    }
  }
  utl::info FLW 963 "$count cells $pattern now $master"
}
resize u_occ_*.u_func_gate.u_cell ICGx4_ASAP7_75t_SL
resize u_occ_*.u_scan_gate.u_cell ICGx4_ASAP7_75t_SL
resize u_occ_*.u_combine.u_cell OR2x6_ASAP7_75t_SL
resize u_occ_*.u_free_gate.u_cell ICGx4_ASAP7_75t_SL
resize u_occ_*.u_combine_free.u_cell OR2x6_ASAP7_75t_SL
resize u_cfg_clock_mux.u_cell AO22x2_ASAP7_75t_SL

# CLOCK ROOTS
# Each fast domain's controller cells and the controller's own flops
# form one cluster, where the largest Manhattan distance to the domain's
# registers is least. Global placement fenced the receive registers into
# their band, so the receive tree stays in it. The transmit centre falls on
# the history row, and the cluster moves north to the rows just above it.
# The nearest free point was the channel between two macro pairs, where
# the macros' pins are reached and the receive trunk crosses the row: on
# the tree stage of b1235cf the cluster, its root net and both trunks met
# there, and the global route kept 2 overflow on M6 in that channel.
proc place_cluster { patterns x y } {
  lassign [free_point $x $y] x y
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        # Cells stacked on one point give nets of zero length, so they
        # stand side by side.
        place_at $inst [expr { $x + 1.0 * ($moved % 8) }] [expr { $y + 1.08 * ($moved / 8) }]
        incr moved
      }
    }
  }
  utl::info FLW 961 "Clock root at [format {%.1f %.1f} $x $y]: $moved cells"
  return [list $x $y]
}

proc above_history { x y } {
  set block [ord::get_db_block]
  set top 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match u_tx.u_history.* [$inst getName]] } {
      set top [expr { max($top, [[$inst getBBox] yMax]) }]
    }
  }
  return [list $x [expr { $top / double([$block getDbUnitsPerMicron]) + 3.0 }]]
}

set ::clock_root(clk_tx) [place_cluster {u_occ_tx.*} {*}[above_history {*}[sink_centre [domain_sinks clk_tx]]]]

set ::clock_root(clk_rx) [place_cluster {u_occ_rx.*} {*}[sink_centre [domain_sinks clk_rx]]]

# The cfg multiplexer sits at the mean of its registers, since a few cfg
# crossing registers lie far east of the rest.
set sum_x 0.0
set sum_y 0.0
set cfg_sinks [domain_sinks clk_cfg]
foreach sink $cfg_sinks {
  set sum_x [expr { $sum_x + [lindex $sink 0] }]
  set sum_y [expr { $sum_y + [lindex $sink 1] }]
}
set count [llength $cfg_sinks]
set ::clock_root(clk_cfg) [place_cluster {u_cfg_clock_mux.*} [expr { $sum_x / $count }] [expr { $sum_y / $count }]]

# LEAF GATE CLONES
# A leaf gate with many registers spans most of its band, and a tree
# behind it would reach back across the band after the distribution tree
# had already crossed it. Each leaf gate is split instead into SLVT copies
# that each clock one local group of at most 24 registers within 16 um.
# The groups come from halving the registers along the longer side of
# their extent. ICGx5 has ICGx4's 2.2 fF clock input and a lower delay at
# the groups' loads. The DC gates drive faster but take 5.9 fF each from
# the tree's last level, and with ICGx8DC the tree stage's latest receive
# register came 8.8 ps later than with ICGx5.
set leaf_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set clones 0
foreach gate [$block getInsts] {
  set name [$gate getName]
  if { ![string match ICG* [[$gate getMaster] getName]] || [string match u_occ_* $name] } {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  $gate swapMaster $leaf_master
  set groups [split_group $sinks 24 16.0]
  place_at $gate {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $leaf_master ${name}_clone_$index]
    set net [odb::dbNet_create $block [$output getName]_clone_$index]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone {*}[group_centre $group]
    incr clones
  }
}
utl::info FLW 964 "$clones leaf gate copies"
global_connect

# CONTROLLER FLOPS
# The controllers' own flops get a buffer of their own off the pin's net.
# Global routing keeps only clock nets that drive no register on the clock
# layers, and with the flops on it the last trunk net ran 32.8 um on M2 in
# the release build, 12.4 ps of wire ahead of the functional gate.
foreach port {clk_tx clk_rx} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      lappend flops [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${port}_controller_buffer]
  set output [odb::dbNet_create $block ${port}_controller_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach flop $flops {
    [lindex $flop 0] disconnect
    [lindex $flop 0] connect $output
  }
  place_at $buffer {*}[group_centre $flops]
  utl::info FLW 968 "$port controller flops: [llength $flops] on ${port}_controller_buffer"
}

# TRUNKS
# A line of large SLVT buffers from each fast clock pin to its controller,
# wide on M6 east-west and on M7 north-south, the two layers' own
# directions. The receive trunk runs along x first and crosses the history
# row on M6. The transmit trunk runs north first, beside the west edge, and
# then east along the north band to its root, so that it stays off the row.
# Widths are odd multiples of the minimum, since the deck forbids a short M7
# piece at twice the minimum width (M7.W.3).
# The first buffer stands 2 um from the pin and the others share the rest
# evenly. Each stage's buffer costs about 20 ps and its wire much less, so
# the trunk takes as few stages as keep the transition at the controller's
# gate within the 60 ps clock pin limit, which stages of up to 110 um do.
# The router keeps the LEF's 0.072 um beside the wide wires of its own accord.
# A rule spacing of 0.104 um took four clock nets below M5 in the main route
# of 18e3395.
create_ndr -name clock_trunk -width {M6 0.096 M7 0.096} -spacing {M6 0.064 M7 0.064}
create_ndr -name clock_trunk_wide -width {M6 0.160 M7 0.160} -spacing {M6 0.064 M7 0.064}
set trunk_step 110.0
set trunk_cell BUFx16f_ASAP7_75t_SL
foreach {port first} {clk_tx y clk_rx x} {
  lassign [pin_centre $port] pin_x pin_y
  lassign $::clock_root($port) root_x root_y
  set length [expr { abs($root_x - $pin_x) + abs($root_y - $pin_y) }]
  set count [expr { max(1, int(ceil(($length - 2.0) / $trunk_step))) }]
  set stations {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend stations [expr { 2.0 + $index * ($length - 2.0) / $count }]
  }
  # Buffers go in from the controller end back to the pin, since each one
  # takes over the loads of the net that the pin drives.
  set index [llength $stations]
  foreach along [lreverse $stations] {
    set step_x [expr { $root_x > $pin_x ? 1 : -1 }]
    set step_y [expr { $root_y > $pin_y ? 1 : -1 }]
    if { $first eq "x" } {
      set run [expr { abs($root_x - $pin_x) }]
      if { $along <= $run } {
        set point [list [expr { $pin_x + $step_x * $along }] $pin_y]
      } else {
        set point [list $root_x [expr { $pin_y + $step_y * ($along - $run) }]]
      }
    } else {
      set run [expr { abs($root_y - $pin_y) }]
      if { $along <= $run } {
        set point [list [expr { $pin_x + $step_x * 2.0 }] [expr { $pin_y + $step_y * $along }]]
      } else {
        set point [list [expr { $pin_x + $step_x * ($along - $run) }] $root_y]
      }
    }
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $trunk_cell \
      -location [free_point {*}$point] -buffer_name ${port}_trunk_$index -net_name ${port}_trunk_net_$index
    incr index -1
  }
  # The 2 um from the pin to the first buffer keeps the default width: the
  # wide wire on the pin's M6 shape left three Rect Only markers at each
  # clock pin in the build at 70cb1b5.
  foreach net [$block getNets] {
    if { [string match ${port}_trunk_net_* [$net getName]] } {
      assign_ndr -ndr clock_trunk_wide -net [$net getName]
    }
  }
  utl::info FLW 965 "$port trunk: $count buffers over [format %.1f $length] um"
}

# TREE BELOW THE ROOTS
# Each controller's OR drives a tree of buffers built by halving its sinks, leaf
# gates and registers alike, along the longer side of their extent: four
# groups a level, each driven by an SLVT buffer, until a group holds at
# most tree_leaf sinks. Every sink then sits behind the same number of
# buffers. Eight groups a level below the first, with LVT buffers, left a
# level's buffer driving up to 22 sinks and 70 fF (72 ps), and the first
# level 79 fF (69 ps), which cost more than the level it saved.
# A first-level buffer stands halfway from the root to its group's centre,
# so that it also repeats the longest wire; deeper ones stand at their
# group's centre. The tree builder's own tree below the root gates had
# five levels to the leaf gates and 181 um of mean wire to a sink.
set tree_leaf 16

# A branch longer than repeat_step um gets SLVT repeaters along its path,
# x first, so that no tree wire is longer. Such branches then have more
# levels than others, and the balancing after the tree evens them out.
set ::repeat_step 60.0
proc repeat_wire { domain driver from_x from_y to_x to_y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set run [expr { abs($to_x - $from_x) }]
  set length [expr { $run + abs($to_y - $from_y) }]
  set net $driver
  for { set along $::repeat_step } { $along < $length - 20.0 } { set along [expr { $along + $::repeat_step }] } {
    if { $along <= $run } {
      set x [expr { $from_x + ($to_x > $from_x ? $along : -$along) }]
      set y $from_y
    } else {
      set x $to_x
      set y [expr { $from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run) }]
    }
    set index [incr ::clock_tree_buffers]
    set buffer [odb::dbInst_create $block $master clock_repeater_${domain}_$index]
    set output [odb::dbNet_create $block clock_repeater_net_${domain}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_at $buffer {*}[free_point $x $y]
    assign_ndr -ndr clock_trunk -net [$output getName]
    set net $output
  }
  return $net
}

proc build_tree { domain driver sinks leaf level from } {
  set block [ord::get_db_block]
  if { [llength $sinks] <= $leaf } {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $driver
    }
    return
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  foreach group [split_group $sinks [expr { ([llength $sinks] + 3) / 4 }]] {
    set index [incr ::clock_tree_buffers]
    lassign [group_centre $group] x y
    lassign $from from_x from_y
    if { $level == 0 } {
      set x [expr { ($x + $from_x) / 2 }]
      set y [expr { ($y + $from_y) / 2 }]
    }
    set input [repeat_wire $domain $driver $from_x $from_y $x $y]
    set buffer [odb::dbInst_create $block $master clock_tree_${domain}_$index]
    set net [odb::dbNet_create $block clock_tree_net_${domain}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    if { $level == 0 } {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
    place_at $buffer {*}[free_point $x $y]
    build_tree $domain $net $group $leaf [expr { $level + 1 }] [list $x $y]
  }
}

# Each fast controller drives the gated tree and the free branch, whose
# registers run while the root enable is low: the reset synchronizer, the
# root enable flop and its synchronizers. The free branch gets a tree of
# its own from the same point, and the balancing after the tree sets its
# registers at leaf latency.
set ::clock_tree_buffers 0
foreach {domain root_net port} {tx clk_tx_gated clk_tx rx clk_rx_gated clk_rx cfg clk_cfg_muxed clk_cfg
  tx_free clk_tx_occ clk_tx rx_free clk_rx_occ clk_rx} {
  set net [$block findNet $root_net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  assign_ndr -ndr clock_trunk -net $root_net
  build_tree $domain $net $sinks $tree_leaf 0 $::clock_root($port)
}
utl::info FLW 966 "$::clock_tree_buffers tree buffers"
global_connect
array unset ::clock_port_memo

# The tree is complete, so the flow's call of the tree builder is passed
# over.
rename clock_tree_synthesis clock_tree_synthesis_unused
proc clock_tree_synthesis { args } {
  utl::info FLW 967 "Clock tree built by flow/clock_trunk.tcl"
}
