# WIRES THAT THE ECO ROUTE COULD NOT JOIN
# The router can stop with DRT-1231, a pin without an access point, on a
# cell that the ECO did not touch but whose neighbours it changed (the scan
# enable pin of a link monitor counter in the build at 70cb1b5), or with
# DRT-0206 after its first iteration, on untouched nets whose wires it tore
# up and could not join again. The wires of those nets are removed and the
# database is saved as the route's input again. A second route in the same
# session ended in DRT-0206 at once, so make starts a new one.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set block [ord::get_db_block]

set stream [open $::env(ECO_ROUTE_LOG)]
set text [read $stream]
close $stream

set nets {}
if { [regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name] } {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 995 "No instance $inst_name for DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
  set reason "DRT-1231 at $inst_name/$pin_name"
} elseif { [regexp {DRT-0206\]} $text] } {
  foreach {line net_name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      utl::error FLW 995 "No net $net_name for DRT-0206"
    }
    lappend nets $net
  }
  set reason "DRT-0206"
}
if { ![llength $nets] } {
  utl::error FLW 995 "The ECO route stopped on neither DRT-1231 nor DRT-0206 with its nets"
}

set removed 0
foreach net [lsort -unique $nets] {
  if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 994 "$reason: wires of $removed nets removed, route again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
