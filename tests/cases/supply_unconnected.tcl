# FAULT
# The supply check must reject the floorplan once a history macro's VDD pin is taken off its net.
read_db $::env(SUPPLY_ODB)
set macro [[ord::get_db_block] findInst u_tx.u_history.u_bank0_slice0.u_macro]
foreach iterm [$macro getITerms] {
  if { [[$iterm getMTerm] getSigType] eq "POWER" } {
    $iterm disconnect
  }
}
source $::env(MOUSEHOLE_ROOT)/flow/check_supply.tcl
