# SCAN ENABLE TREE
# scan_en reaches every scan flop, 16,406 pins. Left to repair, a net of that
# size stalled the repair inside timing-driven placement for over 20 minutes,
# and after routing its far ends broke the slew limit. It is built here,
# ahead of global placement, as a tree of buffers from a port buffer: the
# pins are halved along the longer side of their extent into eight groups a
# level until a group holds at most enable_leaf pins, and each group's
# buffer stands at its centre. The placer then moves the buffers with their
# pins. They are kept from buffer removal by dont_touch until placement ends
# (flow/global_place_finish.tcl), and their nets are kept from the repair
# inside timing-driven placement, which cannot buffer a net whose loads are
# dont_touch (RSZ-3006).
set block [ord::get_db_block]
set enable_leaf 32
set enable_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc enable_tree { driver sinks leaf master } {
  set block [ord::get_db_block]
  if { [llength $sinks] <= $leaf } {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $driver
    }
    return
  }
  foreach group [split_group $sinks [expr { ([llength $sinks] + 7) / 8 }]] {
    set index [incr ::scan_enable_buffers]
    set buffer [odb::dbInst_create $block $master scan_enable_tree_$index]
    set net [odb::dbNet_create $block scan_enable_tree_net_$index]
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    place_at $buffer {*}[group_centre $group]
    lappend ::scan_enable_cells $buffer
    lappend ::scan_enable_nets $net
    enable_tree $net $group $leaf $master
  }
}

set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set synchronizers {}
foreach iterm [$port_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [string match u_occ_*.u_scan_enable_sync.* [[$iterm getInst] getName]] } {
    lappend synchronizers $iterm
  } else {
    lappend sinks [list $iterm {*}[center_of [$iterm getInst]]]
  }
}

# Port buffer beside the pin
set port_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_buffer [odb::dbInst_create $block $port_master port_buffer_scan_en]
set inner [odb::dbNet_create $block scan_enable_root]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $inner
set box [[$block findBTerm scan_en] getBBox]
$port_buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
$port_buffer setPlacementStatus PLACED

set ::scan_enable_buffers 0
set ::scan_enable_cells [list $port_buffer]
set ::scan_enable_nets [list $inner]
enable_tree $inner $sinks $enable_leaf $enable_master

# Controller synchronizers
# Each controller's synchronizer takes scan_en straight from the port buffer,
# ahead of the tree. The tree's leaf groups follow the flops' places at
# global placement, and the controllers move to their clock roots after it:
# on the build resumed at ff29a9c the transmit synchronizer sat behind three
# tree levels and a slew buffer and missed its bound in shift by 85 ps. The
# branch is repaired like any other net.
if { [llength $synchronizers] != 2 } {
  utl::error FLW 945 "scan_en reaches [llength $synchronizers] controller synchronizers, not 2"
}
foreach iterm $synchronizers {
  $iterm disconnect
  $iterm connect $inner
}

# Supplies first, since global_connect passes over dont_touch cells.
global_connect
foreach buffer $::scan_enable_cells {
  $buffer setDoNotTouch 1
}
foreach net $::scan_enable_nets {
  $net setDoNotTouch 1
}
utl::info FLW 944 "scan_en: [llength $sinks] pins behind $::scan_enable_buffers tree buffers,\
  [llength $synchronizers] synchronizers on the port buffer"
