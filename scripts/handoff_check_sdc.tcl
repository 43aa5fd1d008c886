# CONSTRAINTS ON THE NETLIST VIEW
# Reads one hand-off SDC on the hand-off netlist in OpenSTA. Any warning while it is read fails, which is how OpenSTA
# reports a get_ports, get_pins, get_cells, get_nets or get_clocks that matches nothing; so does an error.
set platform $::env(PLATFORM_DIR)
set sdc $::env(HANDOFF_SDC)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design mousehole_fec

set log $::env(HANDOFF_LOG)
log_begin $log
set failed [catch { read_sdc $sdc } message]
log_end
if { $failed } {
  puts "SDC CHECK FAILED $sdc: $message"
  exit 1
}
set stream [open $log]
set warnings [regexp -all -inline -line {^Warning.*$} [read $stream]]
close $stream
if { [llength $warnings] } {
  puts "SDC CHECK FAILED $sdc: [llength $warnings] warnings"
  exit 1
}
puts "SDC CHECK PASSED $sdc: [llength [all_clocks]] clocks"
