source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
source $::env(MOUSEHOLE_FLOORPLAN)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, at 19 ohm/um.
set_wire_rc -clock -layer M5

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

source $::env(MOUSEHOLE_ROOT)/flow/clock_trunk.tcl

# TESTER CLOCK
# The tree builder clones clock gates whose sinks lie far apart, and it crashed (signal 11 in cloneClockGaters) when
# it walked scan_clk into the controllers' gates that it had already cloned for the PLL clocks. scan_clk reaches the
# registers only through those gates, so the PLL clocks' trees serve it. It is removed for the build, and the
# constraints read after the tree define it again.
delete_clock [get_clocks scan_clk]
