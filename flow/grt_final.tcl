# CLOCK CELLS RELEASED
foreach cell $::clock_cells_held {
  $cell setPlacementStatus PLACED
}
