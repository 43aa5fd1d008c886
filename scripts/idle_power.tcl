# INPUTS
set root $::env(MOUSEHOLE_ROOT)
set platform $::env(PLATFORM_DIR)
set odb $::env(IDLE_POWER_ODB)
set vcd $::env(IDLE_POWER_VCD)
set window $::env(IDLE_POWER_WINDOW)
set scope $::env(IDLE_POWER_SCOPE)

# TYPICAL CORNER
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND FUNCTIONAL CONSTRAINTS
read_db $odb
foreach sdc {clocks func ports crossings} {
  read_sdc $root/constraints/$sdc.sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones when a SPEF is given, else estimated from the placement.
if { [info exists ::env(IDLE_POWER_SPEF)] && $::env(IDLE_POWER_SPEF) ne "" } {
  read_spef $::env(IDLE_POWER_SPEF)
} else {
  source $platform/setRC.tcl
  source $root/flow/layer_rc.tcl
  estimate_parasitics -placement
}

# ACTIVITY
# The VCD sets the activity of every pin on a net that it names. Pins that it
# leaves out are counted by source (clock, constant, unannotated).
read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set pins 0
foreach line [split $annotation "\n"] {
  if { [regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count] } {
    incr pins $count
    if { $source eq "vcd" } {
      incr annotated $count
    }
  }
}
puts "ACTIVITY $window annotated $annotated of $pins pins"

# CLOCK RATE
# The ratio script checks the VCD's time base against clk_tx.
set clock [get_property [sta::find_pin clk_tx] activity]
puts [format "CLOCK %s clk_tx %.6g transitions/s duty %.3f" $window [lindex $clock 0] [lindex $clock 1]]

# POWER
# Standard cells are the sequential, combinational and clock groups. Macros
# are reported apart and left out.
report_power -digits 6
set power [sta::design_power [sta::cmd_scene]]
set cells [expr { [lindex $power 7] + [lindex $power 11] + [lindex $power 15] }]
set macros [lindex $power 19]
puts [format "POWER %s cells_mw %.4f macros_mw %.4f" $window [expr { $cells * 1e3 }] [expr { $macros * 1e3 }]]
