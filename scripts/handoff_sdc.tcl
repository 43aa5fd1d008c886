# CONSTRAINTS OF ONE MODE
# The mode's files, in the sign-off configuration's order, read on the final database with the slow corner's SPEF and
# written back by OpenSTA. The port budgets then name the register nearest each clock's mean arrival at the slow
# corner, and the view needs neither the repository's files nor the sign-off command's procedure.
set platform $::env(PLATFORM_DIR)
set root $::env(MOUSEHOLE_ROOT)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
foreach file $::env(HANDOFF_MODE_FILES) {
  read_sdc $root/$file
}
write_sdc -no_timestamp $::env(HANDOFF_SDC)

set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
set references [regexp -all -- {-reference_pin} $text]
if { [regexp -line {at_mean_arrival|^\s*source\s} $text] } {
  utl::error FLW 990 "The written constraints still call a procedure or source a file"
}
puts "HANDOFF SDC $::env(MODE) $references budgets against a reference register"
