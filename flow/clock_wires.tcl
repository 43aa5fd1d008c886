# TRUNK WIRE ESTIMATE
# The nets of the trunk rules are estimated as the M6 and M7 wire that they
# are routed on, and every other clock net as M5. The flow's extraction
# keeps a layer's resistance per micron at any width, so the wide trunk wire
# has M7's 12.5 ohm/um, and it gave the 82 um receive trunk stage of the
# release build 0.125 fF/um. As M5 (19.3 ohm/um, 0.172 fF/um) the receive
# trunk took 17.6 ps more at the tree stage than routed.
proc estimate_clock_parasitics { } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set_wire_rc -clock -resistance 0.0125 -capacitance 0.125
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] in {clock_trunk clock_trunk_wide} } {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  set_wire_rc -clock -layer M5
  sta::delays_invalid
}
