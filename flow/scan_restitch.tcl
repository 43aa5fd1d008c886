# CHAINS IN LEAF ORDER
# Chains are stitched after global placement, before the tree exists. A
# link between registers on different leaf nets sees the skew between them
# in shift, and on the fifth placement 3,414 hold buffers sat on chain
# links. Once the tree is built, each chain keeps its registers but visits
# them leaf net by leaf net: the leaf nets in serpentine order of their
# centres, and the registers of one leaf net in serpentine order. Only the
# links between leaf nets then see skew.
source $::env(MOUSEHOLE_ROOT)/flow/scan_common.tcl
package require json
set block [ord::get_db_block]
set band_height 10.0

proc serpentine_key { x y band_height } {
  set band [expr { int(floor($y / $band_height)) }]
  return [list $band [expr { $band % 2 ? -$x : $x }]]
}

set description_file $::env(RESULTS_DIR)/scan_chains.json
set handle [open $description_file]
set description [json::json2dict [read $handle]]
close $handle

package require json::write
json::write indented 0
json::write aligned 0
set chain_records {}
set cross_links 0

# The description names flops without the escapes of their bus indices.
set flop_by_name [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}
foreach chain [dict get $description chains] {
  set index [dict get $chain index]

  # Registers by leaf net
  set by_leaf [dict create]
  foreach record [dict get $chain flops] {
    if { ![dict exists $flop_by_name [dict get $record name]] } {
      utl::error FLW 951 "Chain $index names [dict get $record name], which is not in the design"
    }
    set inst [dict get $flop_by_name [dict get $record name]]
    dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Leaf nets in serpentine order of their centres, registers likewise
  set keyed_leaves {}
  dict for {leaf insts} $by_leaf {
    set sum_x 0.0
    set sum_y 0.0
    set keyed {}
    foreach inst $insts {
      lassign [center_of $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend keyed [list {*}[serpentine_key $x $y $band_height] $inst]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    set count [llength $insts]
    lappend keyed_leaves [list {*}[serpentine_key [expr { $sum_x / $count }] [expr { $sum_y / $count }] \
      $band_height] $ordered]
  }
  set members {}
  foreach entry [lsort -real -index 1 [lsort -integer -index 0 $keyed_leaves]] {
    lappend members {*}[lindex $entry 2]
  }
  set members [fix_chain_end $members]
  incr cross_links [expr { [dict size $by_leaf] - 1 }]

  # Links
  set previous [inner_input_net "scan_in\[$index\]"]
  foreach inst $members {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate [$block findInst "scan_out_gate_$index"]
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous

  lappend chain_records [chain_record $index [dict get $chain domain] $members]
  utl::info FLW 952 "Chain $index: [llength $members] flops over [dict size $by_leaf] leaf nets"
}

set handle [open $description_file w]
puts $handle [json::write object chains [json::write array {*}$chain_records]]
close $handle
utl::info FLW 953 "$cross_links chain links between leaf nets"
