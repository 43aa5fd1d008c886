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
set view $::env(HANDOFF_VIEWS)/mousehole_fec_$corner.lib
write_timing_model -library_name mousehole_fec_$corner -cell_name mousehole_fec $view

# SUPPLY PINS
# The model writes the supply ports as signal inputs. They become supply pins at the corner's voltage, as in the
# abstract, so that no chip netlist has to tie them.
set stream [open $view]
set text [read $stream]
close $stream
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] } {
  utl::error FLW 982 "No nominal voltage in $view"
}
set maps {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set level [expr { $type eq "POWER" ? $voltage : 0 }]
  set pg_type [expr { $type eq "POWER" ? "primary_power" : "primary_ground" }]
  set pattern "pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if { [regsub $pattern $text $supply text] != 1 } {
    utl::error FLW 983 "The model of $corner has no single pin $name"
  }
  append maps "  voltage_map ($name, $level);\n"
}
if { $maps eq "" || [regsub {(  voltage_unit[^\n]*\n)} $text "\\1$maps" text] != 1 } {
  utl::error FLW 984 "No supply net, or no voltage unit in $view"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream
puts "HANDOFF LIBERTY $corner"
