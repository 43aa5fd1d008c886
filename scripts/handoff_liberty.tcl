# TIMING VIEW OF ONE CORNER
# One corner a session, since with several loaded the fast view gets the slow corner's clock to output. The SDC
# has no set_driving_cell, which would otherwise be counted into every arc of the clock ports.
set root $::env(MOUSEHOLE_ROOT)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set library_corner [dict get {slow SS fast FF} $corner]

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${library_corner}_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(HANDOFF_ODB)

# Every cell with logic needs its timing, or the view would leave its arcs out.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP)} [$master getType]] } {
    continue
  }
  if { [get_lib_cells -quiet */[$master getName]] eq "" } {
    lappend missing [$master getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 981 "No $corner timing for [lsort -unique $missing]"
}

read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The view counts from the clock ports, so the source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mousehole_fec_$corner -cell_name mousehole_fec \
  $::env(HANDOFF_VIEWS)/mousehole_fec_$corner.lib
puts "HANDOFF LIBERTY $corner"
