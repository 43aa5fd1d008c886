# CLOCK REPORT SESSION
# One corner (CORNER is slow or fast) on the database that CLOCK_ODB names,
# with the extracted parasitics of CLOCK_SPEF or else placement estimates.
set root $::env(MOUSEHOLE_ROOT)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set library_corner [dict get {slow SS fast FF} $corner]

source $root/flow/clock_domains.tcl
source $root/flow/clock_latency.tcl
source $root/flow/clock_wires.tcl

define_corners $corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${library_corner}_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty -corner $corner $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLOCK_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_clock_parasitics
}
sta::worst_slack_cmd max
