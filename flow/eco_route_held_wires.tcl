# DETAILED ROUTE OF THE ECO
# The wires of every signal net are removed and the whole block is routed
# again on the global route of flow/eco_repair.tcl, then filled.
# Routing only the changed nets around the old wires never ended cleanly:
# at 70cb1b5 and 20d749e it stopped on DRT-1231 at cells that the ECO had not
# touched, on DRT-0206 at nets that it had torn up, and once completed with
# two nets left without wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set block [ord::get_db_block]

# CLOCK WIRES HELD
# A clock net that drives no register and that the ECO left alone keeps the
# wire of the main route, which passed the clock layer check on all 248 such
# nets at 4dd5781. Routed again here, clock_tree_net_tx_40 came back with a
# 3.2 um detour on M4, and at 2d03624, which routed the 44 nets with a trunk
# rule again, five of those left M5 to M7.
set removed 0
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" } {
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]) } {
        incr registers
      }
    }
    if { $registers == 0 } {
      lappend held $net
      continue
    }
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::info FLW 994 "Wires of $removed nets removed, [llength $held] clock nets held"

# HELD WIRES AS SPECIAL WIRES
# The router moves kept wires, and around a kept wide wire it worked from
# the wrong width: at 089d5c2 it left 346 M6 and M7 spacing violations beside
# trunk rule wires without reporting one. Each held net's wire is therefore
# taken off its net while the router works, and its shapes stand in as
# special wires, which the router neither moves nor misreads. Their guides
# go, since the router reads guides of special nets too and stops on them,
# and their cell pins leave the net, since the router writes an access point
# for every connected cell pin and has none for a special net's (DRT-0300).
# Ports stay, since the router crashes on a port without a net.
set tech [ord::get_db_tech]
set shapes 0
foreach net $held {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    set rest [lassign $shape layer]
    if { $layer eq "via" } {
      lassign $rest name x y
      odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rest NONE
    }
    incr shapes
  }
  set terms [$net getITerms]
  foreach term $terms {
    $term disconnectDbNet
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  dict set held_wires [$net getName] [list $wire $terms]
}
utl::info FLW 993 "$shapes shapes of [llength $held] held clock nets stand as special wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# HELD WIRES BACK
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  lassign [dict get $held_wires [$net getName]] wire terms
  foreach term $terms {
    $term connect $net
  }
  $wire attach $net
}

# The route can complete with nets still open, so each one is named.
if { ![design_is_routed -verbose] } {
  error "The ECO route left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
