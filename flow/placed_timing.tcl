# PLACED TIMING BY UNIT
# Reads a placed database (TIMING_ODB) at the slow corner with the flow's
# constraints and placement parasitics, and prints WNS and TNS and the worst
# path of each of the ten worst units. A unit is the instance path of an
# endpoint cut after two levels (u_rx.u_front) or one at the top.
set platform $::env(PLATFORM_DIR)
set odb $::env(TIMING_ODB)
set sdc $::env(TIMING_SDC)
set paths_file $::env(TIMING_PATHS)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb
source $platform/setRC.tcl
read_sdc $sdc
if { [info exists ::env(TIMING_PROPAGATED)] } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# SUMMARY
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "SUMMARY setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" \
  [expr { $wns * 1e12 }] [expr { $tns * 1e12 }] [expr { $hold * 1e12 }]]

# WORST PATH OF EACH UNIT
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [string match */* $name] } {
    set name [file dirname $name]
  } else {
    return "ports"
  }
  set parts [split $name .]
  if { [llength $parts] > 2 && [lindex $parts 0] in {u_tx u_rx} } {
    return [join [lrange $parts 0 1] .]
  }
  if { [llength $parts] > 1 } {
    return [lindex $parts 0]
  }
  return "top"
}

set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -slack_max 0.0] {
  set endpoint [get_property $path endpoint]
  set unit [unit_of $endpoint]
  set slack [get_property $path slack]
  if { ![dict exists $worst $unit] } {
    dict set worst $unit [list $slack [get_full_name $endpoint] 1]
  } else {
    lassign [dict get $worst $unit] best best_endpoint count
    dict set worst $unit [list $best $best_endpoint [expr { $count + 1 }]]
  }
}
set ranked [lsort -real -index 1 [lmap {unit entry} $worst { list $unit [lindex $entry 0] }]]
close [open $paths_file w]
foreach entry [lrange $ranked 0 9] {
  lassign $entry unit slack
  lassign [dict get $worst $unit] slack endpoint count
  puts [format "UNIT %-28s worst %8.1f ps  failing endpoints %5d  at %s" $unit $slack $count $endpoint]
  set pins [get_pins -quiet $endpoint]
  if { ![llength $pins] } {
    set pins [get_ports $endpoint]
  }
  report_checks -to $pins -path_delay max -digits 1 -fields {fanout cap slew} >> $paths_file
}
