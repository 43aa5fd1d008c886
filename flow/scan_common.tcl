# SYNCHRONIZER STAGES
# A chain never ends on a synchronizer stage, so that the scan output gate
# is never the fanout of one.
proc is_synchronizer_stage { inst } {
  set name [$inst getName]
  return [expr { [string match *stage_first* $name] || [string match *stage_last* $name] || [string match *.u_sync* $name] }]
}

proc fix_chain_end { chain } {
  set last [expr { [llength $chain] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    if { ![is_synchronizer_stage [lindex $chain $index]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 932 "A chain holds only synchronizer stages"
  }
  set plain [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  lappend chain $plain
  return $chain
}

# SCAN INPUT NET
# A scan input may sit behind its port buffer.
proc inner_input_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# CHAIN DESCRIPTION
# One chain's record: its ports, domain and flops in shift order. A flop's
# parity counts the inversions from scan_in to its QN, one for every flop.
proc chain_record { index domain members } {
  set flop_records {}
  set parity 0
  foreach inst $members {
    set parity [expr { 1 - $parity }]
    set name [json::write string [string map {\\ {}} [$inst getName]]]
    lappend flop_records [json::write object name $name parity $parity]
  }
  return [json::write object index $index domain [json::write string $domain] \
    scan_in [json::write string "scan_in\[$index\]"] scan_out [json::write string "scan_out\[$index\]"] \
    parity $parity flops [json::write array {*}$flop_records]]
}
