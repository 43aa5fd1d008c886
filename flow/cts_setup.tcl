source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
source $::env(MOUSEHOLE_FLOORPLAN)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK ROOTS
# Each fast domain's controller and root gate form its root. The transmit
# root sits in the north band above the history row. The receive root sits
# beside its pin: on the first placement, a root at the centre of the
# receive registers gave 800 ps of mean insertion and one at the pin 570 ps,
# since the tree builder then spans the distance with its own tree. The
# controller's own flops go with the root.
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

proc pin_centre { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

lassign $::floorplan::bands(tx_north) x0 y0 x1 y1
move_root {u_occ_tx.* u_root_gate_tx.*} [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
lassign [pin_centre clk_rx] x y
move_root {u_occ_rx.* u_root_gate_rx.*} [expr { $x + 4.0 }] $y

# ROOT CELLS
# The kit cells behind the wrappers are the smallest of their kind. On the
# root path they drive the tree's first level, and each leaf gate drives up
# to a few dozen registers, so all are sized up.
proc resize { pattern master } {
  set found [[ord::get_db] findMaster $master]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set family [string range $master 0 2]
    if { [string match $pattern [$inst getName]] && [string match $family* [[$inst getMaster] getName]] } {
      $inst swapMaster $found
      incr count
    }
  }
  utl::info FLW 963 "$count cells $pattern now $master"
}
resize u_occ_*.u_func_gate.u_cell ICGx4_ASAP7_75t_L
resize u_occ_*.u_scan_gate.u_cell ICGx4_ASAP7_75t_L
resize u_occ_*.u_combine.u_cell OR2x6_ASAP7_75t_L
resize u_root_gate_*.u_cell ICGx8DC_ASAP7_75t_L
resize *clock_gate_* ICGx2_ASAP7_75t_L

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
