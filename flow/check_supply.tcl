# SUPPLY CHECK
# Every supply pin of every instance, macros and taps included, is on its
# net, and each net forms one grid that reaches its pins on M9. The flow
# stops here otherwise. Tie cells are not placed on rows yet, so the grid
# check leaves out cells that are not fixed.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] == "NULL" } {
      utl::warn FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if { $unconnected } {
  utl::error FLW 942 "$unconnected supply pins are unconnected"
}

source $::env(MOUSEHOLE_ROOT)/flow/layer_rc.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
