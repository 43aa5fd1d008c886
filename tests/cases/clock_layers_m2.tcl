# FAULT
# The clock layer check must reject the routed block once a receive trunk
# net is rerouted as one straight M2 wire between its pins, and once the
# clock net with the most pins that drives no register is rerouted as a
# single 33 um M2 wire, within its allowance for all pins but one shape.
read_db $::env(LAYERS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc m2_wire { net points } {
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
  lassign [lindex $points 0] x0 y0
  $encoder addPoint $x0 $y0
  foreach point [lrange $points 1 end] {
    $encoder addPoint [lindex $point 0] $y0
  }
  $encoder end
  puts "FAULT [$net getName] on M2"
}

# TRUNK NET
set trunk ""
foreach net [$block getNets] {
  if { [string match clk_rx_trunk_net_* [$net getName]] } {
    set trunk $net
  }
}
set points {}
foreach iterm [$trunk getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend points [list [$box xMin] [$box yMin]]
}
m2_wire $trunk $points

# WIDEST TREE NET
set widest ""
set most 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] == "NULL" || $net eq $trunk } {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $registers == 0 && [llength [$net getITerms]] > $most } {
    set widest $net
    set most [llength [$net getITerms]]
  }
}
set box [[[$widest getFirstOutput] getInst] getBBox]
set dbu [$block getDbUnitsPerMicron]
m2_wire $widest [list [list [$box xMin] [$box yMin]] [list [expr { [$box xMin] + 33 * $dbu }] [$box yMin]]]

unset ::env(LAYERS_ODB)
source $::env(MOUSEHOLE_ROOT)/flow/check_clock_layers.tcl
