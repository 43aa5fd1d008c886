source $::env(MOUSEHOLE_ROOT)/flow/domain_fences_release.tcl

# The scan enable tree was kept from buffer removal and repair until now.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_enable_tree_* [$inst getName]] || [$inst getName] eq "port_buffer_scan_en" } {
    $inst setDoNotTouch 0
  }
}
foreach net [[ord::get_db_block] getNets] {
  if { [string match scan_enable_* [$net getName]] } {
    $net setDoNotTouch 0
  }
}
source $::env(MOUSEHOLE_ROOT)/flow/scan_stitch.tcl
source $::env(MOUSEHOLE_ROOT)/flow/port_buffers.tcl
