# PORT BUFFERS
# Every signal port gets a buffer of its own beside its pin, so that no
# port meets logic directly, the scan ports included, which join their
# flops only when the chains are stitched. The flow's own port buffering,
# ahead of global placement, is off: its buffers would join no fence and be
# placed outside the receive band, and with our own buffers held by
# dont_touch through placement, the repair inside timing-driven placement
# stalled for over 15 minutes. A port whose loads are all buffers already
# has one: after the repair at global routing, hold buffers stand between an
# input and its port buffer.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in {clk_tx clk_rx clk_cfg} } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  while { [$block findInst port_buffer_$name] ne "NULL" || [$block findNet port_net_$name] ne "NULL" } {
    append name _
  }
  # The port keeps its net, whose name is the port's, and the logic moves to
  # a new one. The netlist writer takes a net named like a port for the
  # port itself, so logic left on such a net appears joined to the port.
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
utl::info FLW 943 "$added port buffers"
