source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
source $::env(MOUSEHOLE_FLOORPLAN)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK ROOTS
# Each fast domain's controller and root gate form its root. The transmit
# root sits in the north band above the history row, the receive root at
# the centre of its registers. The controller's own flops go with it.
proc move_root { patterns x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        # Cells stacked on one point give the tree builder nets of zero length, on which it crashes, so they are set
        # side by side.
        set along [expr { $x + 1.0 * $moved }]
        $inst setLocation [expr { round($along * $dbu) }] [expr { round($y * $dbu) }]
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
  utl::info FLW 961 "Clock root at [format {%.1f %.1f} $x $y]: $moved cells"
}

proc sink_centre { port } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]] } {
      continue
    }
    if { [clock_port_of_inst $inst CLK] eq $port } {
      lassign [center_of $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

lassign $::floorplan::bands(tx_north) x0 y0 x1 y1
move_root {u_occ_tx.* u_root_gate_tx.*} [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
move_root {u_occ_rx.* u_root_gate_rx.*} {*}[sink_centre clk_rx]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, early against
# the registers. Their clock pins are taken off the clock nets here and hung
# on leaf nets of their domain's register tree once the tree is built.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] != "NULL" } {
      lappend ::macro_clock_nets [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 962 "[llength $::macro_clock_nets] macro clock pins set aside for the tree"

# TESTER CLOCK
# The tree builder clones clock gates whose sinks lie far apart, and it crashed (signal 11 in cloneClockGaters) when
# it walked scan_clk into the controllers' gates that it had already cloned for the PLL clocks. scan_clk reaches the
# registers only through those gates, so the PLL clocks' trees serve it. It is removed for the build, and the
# constraints read after the tree define it again.
delete_clock [get_clocks scan_clk]
