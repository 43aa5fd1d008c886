# CONSTRAINT CHECK OF A PLACED DATABASE
# Reads the database with the slow libraries and the constraints of one MODE
# (flow, func, shift or capture), or the files in CHECK_SDC. The make rule
# fails on any warning between the markers, which is how OpenSTA reports a
# name that matches nothing. The flow's constraints must also leave no
# endpoint unconstrained. The mode files are not checked for that here:
# their case analysis holds the controllers' gates open, and OpenSTA passes
# no clock through a gate whose enable is held at 1.
set root $::env(MOUSEHOLE_ROOT)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl

# The signoff configuration lists the same files for each mode.
set files(flow) {constraints/flow.sdc}
set files(func) {constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc}
set files(shift) {constraints/clocks.sdc constraints/shift.sdc constraints/ports.sdc}
set files(capture) {constraints/clocks.sdc constraints/capture.sdc constraints/ports.sdc constraints/crossings.sdc}
if { [info exists ::env(CHECK_SDC)] } {
  set files($mode) $::env(CHECK_SDC)
}

puts "CONSTRAINTS BEGIN $mode"
foreach file $files($mode) {
  read_sdc $root/$file
}
puts "CONSTRAINTS END $mode"

# The reset pins are asynchronous by the specification. They carry a
# maximum delay and no input delay, and are the only inputs allowed so.
set asynchronous_inputs {rst_tx_n rst_rx_n rst_cfg_n}
if { $mode eq "flow" } {
  set report [file join [file dirname $::env(CHECK_ODB)] check_setup_flow.txt]
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
  set faults {}
  foreach line [split [read [open $report]] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string match "Warning: There are * input ports missing set_input_delay." $line] } {
      continue
    }
    if { $line ni $asynchronous_inputs } {
      lappend faults $line
    }
  }
  if { [llength $faults] } {
    puts [join [lrange $faults 0 40] "\n"]
    utl::error FLW 951 "The flow's constraints leave paths unconstrained, see $report"
  }
}
puts "CHECK PASSED $mode"
