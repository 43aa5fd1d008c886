source $::env(MOUSEHOLE_ROOT)/flow/grt_layers.tcl

# CLOCK CELLS HELD
# The repairs at this stage end with detailed placement and an incremental
# route of every net whose pins moved, and the incremental route drops the
# clock range. On the block of 0e87b8a three tree nets came back with 16 to
# 57 um of guides below M5 after their clock gates had moved. The cells of
# the clock nets that drive no register therefore stay where the tree put
# them until the stage ends.
set ::clock_cells_held {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set cells {}
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]) } {
      incr registers
    }
    lappend cells [$iterm getInst]
  }
  if { $registers } {
    continue
  }
  foreach cell $cells {
    if { [$cell getPlacementStatus] eq "PLACED" } {
      $cell setPlacementStatus FIRM
      lappend ::clock_cells_held $cell
    }
  }
}
utl::info FLW 969 "[llength $::clock_cells_held] clock cells held in place"
