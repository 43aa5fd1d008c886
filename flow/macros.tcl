source $::env(MOUSEHOLE_FLOORPLAN)

# MACROS BY ROLE
# A role's macros are found by master and by the hierarchy of their names,
# and sorted so that each lands on the site that the floorplan gives it.
proc macros_of { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc history_key { inst } {
  if { ![regexp {bank(\d+)_slice(\d+)} [$inst getName] -> bank slice] } {
    utl::error FLW 911 "History macro [$inst getName] names no bank and slice"
  }
  return [expr { $slice * 2 + $bank }]
}

proc by_history_key { left right } {
  return [expr { [history_key $left] - [history_key $right] }]
}

proc by_name { left right } {
  return [string compare [$left getName] [$right getName]]
}

proc place_role { role master pattern order } {
  set insts [lsort -command $order [macros_of $master $pattern]]
  set sites $::floorplan::sites($role)
  if { [llength $insts] != [llength $sites] } {
    utl::error FLW 912 "$role has [llength $insts] macros for [llength $sites] sites"
  }
  foreach inst $insts site $sites {
    lassign $site x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    utl::info FLW 913 "$role: [$inst getName] at $x $y $orientation"
  }
}

# HISTORY ROW
# Pair k holds slice k of both banks: bank 0 mirrored on the west, bank 1 on
# the east, so that their pins face the channel between them.
place_role history fakeram_256x128 {u_tx.u_history.*} by_history_key

# SCHEDULE STACK
# Beside the AXI strip, mirrored so that the pins face east.
place_role schedule fakeram_256x64 {u_tx.u_injector.*} by_name

# EVENT LOG
# Flush with the east edge, pins facing west.
place_role event_log fakeregfile_128x64 {u_event_log.*} by_name
