# PLACEMENT PICTURE
# Cells coloured by unit over the macros, written to PICTURE (a PNG) from
# the database PICTURE_ODB. Only flops and clock gates keep their unit's
# name through synthesis, so the logic between them stays dark.
read_db $::env(PICTURE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# UNITS
# Later groups are drawn over earlier ones.
set groups {
  {u_tx.*}
  {u_tx.u_encoder.*}
  {u_tx.u_injector.*}
  {u_rx.*}
  {u_rx.u_front.*}
  {u_rx.u_corrector.*}
  {u_cfg_regs.* u_axi.* u_event_log.*}
  {u_rx_to_tx.* u_tx_to_rx.* u_cfg_to_rx.* u_rx_to_cfg.*}
}
set group 0
foreach patterns $groups {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
  incr group
}
# The offscreen viewer has no window size, so the area and the scale are given.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
set resolution [expr { ([lindex $area 2] - [lindex $area 0]) / 1200.0 }]
save_image -area $area -resolution $resolution $::env(PICTURE)
