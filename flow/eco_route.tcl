# DETAILED ROUTE OF THE ECO
# Routes the nets that flow/eco_repair.tcl left without wires, on its
# global route, then fills.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
# The router can stop with DRT-1231, a pin without an access point, on a
# cell that the ECO did not touch but whose neighbours it changed (the scan
# enable pin of a link monitor counter in the build at 70cb1b5). The wires
# of every net on that cell are then removed, the database is saved as the
# route's input again, and make starts a new session: a second route in the
# same session ended in DRT-0206 (checkConnectivity).
set block [ord::get_db_block]
set route_log $::env(REPORTS_DIR)/5_4_eco_route_attempt.log
if { [catch { tee -file $route_log [list detailed_route {*}$route_args] } message] } {
  if { ![file exists $route_log] } {
    error "ECO detailed route: $message"
  }
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  if { ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name] } {
    error "ECO detailed route: $message"
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "ECO detailed route: no instance $inst_name for DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  utl::error FLW 985 "DRT-1231 at $inst_name/$pin_name: wires of its nets removed, route again"
}

if { ![design_is_routed] } {
  error "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
