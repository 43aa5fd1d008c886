# CFG CHAIN
# The chain of SLVT buffers after the clk_cfg pin that sets the cfg tree's
# arrival against clk_tx. Callers update the parasitics after a change.
proc window_centre { port corner } {
  lassign [domain_registers $port] flops macros
  lassign [arrival_figures $flops $port $corner] latest earliest
  return [expr { ($latest + $earliest) / 2.0 }]
}

# Spread of the tx and cfg registers' arrivals together, in ps.
proc cfg_pair { corner } {
  lassign [domain_registers clk_tx] tx_flops macros
  lassign [domain_registers clk_cfg] cfg_flops macros
  lassign [arrival_figures $tx_flops clk_tx $corner] tx_latest tx_earliest
  lassign [arrival_figures $cfg_flops clk_cfg $corner] cfg_latest cfg_earliest
  return [expr { max($tx_latest, $cfg_latest) - min($tx_earliest, $cfg_earliest) }]
}

# Buffers go in at the pin, 2 um inside the core edge, each ahead of the
# last one.
proc delay_cfg_tree { count prefix } {
  set block [ord::get_db_block]
  set pin [$block findBTerm clk_cfg]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { [$box xMax] / double($dbu) + 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  for { set step 0 } { $step < $count } { incr step } {
    set input [$pin getNet]
    set index [incr ::cfg_chain_buffers($prefix)]
    insert_buffer -net [$input getName] -buffer_cell BUFx4_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  }
}

# The newest buffer is the one that the clk_cfg pin drives.
proc remove_cfg_buffer { prefix } {
  set input [[[ord::get_db_block] findBTerm clk_cfg] getNet]
  set buffer ""
  foreach iterm [$input getITerms] {
    if { [$iterm isInputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr ::cfg_chain_buffers($prefix) -1
}
