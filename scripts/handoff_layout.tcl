# ABSTRACT AND NETLISTS
# The abstract blocks every layer that the layout occupies. The logical netlist leaves out fill, decap, taps and
# other cells without logic, and the netlist with supply pins keeps every cell for layout against schematic.
set views $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_ODB)

write_abstract_lef -bloat_occupied_layers $views/mousehole_fec.lef

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP)} [$master getType]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/mousehole_fec.v
write_verilog -include_pwr_gnd $views/mousehole_fec_supply.v
puts "HANDOFF LAYOUT [llength $physical_only] physical-only masters left out of mousehole_fec.v"
