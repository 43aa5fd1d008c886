# SCAN CHAINS
# Chains are stitched by location once global placement has placed every
# scan flop: 8 in clk_tx, 6 in clk_rx and 2 in clk_cfg, each in one domain.
# A domain's flops are walked in a serpentine over bands of the die, and the
# walk is cut into its chains, so that each chain stays in one area.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height 10.0
set chain_ports {clk_tx {0 1 2 3 4 5 6 7} clk_rx {8 9 10 11 12 13} clk_cfg {14 15}}

source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl

# FLOPS BY DOMAIN
set domain_flops [dict create clk_tx {} clk_rx {} clk_cfg {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port_of_inst $inst CLK]
  if { ![dict exists $domain_flops $port] } {
    utl::error FLW 931 "Scan flop [$inst getName] has no functional clock port"
  }
  dict lappend domain_flops $port [list $inst {*}[center_of $inst]]
}

# SERPENTINE ORDER
proc serpentine { flops band_height } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr { int(floor($y / $band_height)) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

source $::env(MOUSEHOLE_ROOT)/flow/scan_common.tcl

# PORT NETS
# A scan output gets a net of its own, and whatever drove it before (a tie,
# or a port buffer on a tie) is removed once it drives nothing.
proc remove_unused { net } {
  if { [llength [$net getBTerms]] || [llength [$net getITerms]] > 1 } {
    return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if { $driver == "NULL" } {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unused $input
  }
}

proc gated_output_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set fresh [odb::dbNet_create $block "${port}_gated"]
  $bterm connect $fresh
  remove_unused $old
  return $fresh
}

# CHAIN DESCRIPTION
# Each chain's ports, domain and flops in shift order go into a file beside
# the database, the reference of the scan shift simulation. A flop's parity
# counts the inversions from scan_in to its QN, one for every flop.
package require json::write
json::write indented 0
json::write aligned 0
set chain_records {}

# STITCH
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
# Behind the port buffer of the scan enable tree (flow/scan_enable_tree.tcl)
set scan_enable [$block findNet scan_enable_root]
if { $scan_enable == "NULL" } {
  set scan_enable [$block findNet scan_en]
}
dict for {port indices} $chain_ports {
  set flops [dict get $domain_flops $port]
  set ordered [serpentine $flops $band_height]
  set count [llength $ordered]
  set chains [llength $indices]
  if { $count < $chains } {
    utl::error FLW 933 "$port has $count scan flops for $chains chains"
  }
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set members [fix_chain_end [lrange $ordered $first $last]]
    set index [lindex $indices $chain]

    set previous [inner_input_net "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }

    # The chain's output is low outside shift.
    set out_net [gated_output_net "scan_out\[$index\]"]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    set tail [[lindex $members end] getLocation]
    $gate setLocation [lindex $tail 0] [lindex $tail 1]
    $gate setPlacementStatus PLACED
    utl::info FLW 934 "Chain $index in $port: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"

    lappend chain_records [chain_record $index $port $members]
  }
}

set description [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $description [json::write object chains [json::write array {*}$chain_records]]
close $description
