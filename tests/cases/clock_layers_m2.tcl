# FAULT
# The clock layer check must reject the routed block once the receive
# trunk's last net is rerouted as one straight M2 wire between its pins.
read_db $::env(LAYERS_ODB)
set block [ord::get_db_block]
set net ""
foreach candidate [$block getNets] {
  if { [string match clk_rx_trunk_net_* [$candidate getName]] } {
    set net $candidate
  }
}
set points {}
foreach iterm [$net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend points [list [$box xMin] [$box yMin]]
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
lassign [lindex $points 0] x0 y0
$encoder addPoint $x0 $y0
foreach point [lrange $points 1 end] {
  lassign $point x y
  $encoder addPoint $x $y0
}
$encoder end
puts "FAULT [$net getName] on M2"
unset ::env(LAYERS_ODB)
source $::env(MOUSEHOLE_ROOT)/flow/check_clock_layers.tcl
