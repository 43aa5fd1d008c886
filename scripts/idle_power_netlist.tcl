# INPUTS
set platform $::env(PLATFORM_DIR)
set odb $::env(IDLE_POWER_ODB)
set netlist $::env(IDLE_POWER_NETLIST)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb

# NETLIST
# Taps, fillers and decaps have no logic and no model, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if { [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "NETLIST $netlist"
