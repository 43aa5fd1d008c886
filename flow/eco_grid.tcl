# POWER MESH ECO ON THE ROUTED DATABASE
# M8 and M9 carry no signal wires, so their straps can be widened and added
# to on the routed database without routing any net again.
read_db $::env(ECO_GRID_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The layers' widest strap and the spacing that it needs beside another wide
# strap (technology LEF: MAXWIDTH 2.0, and 1.0 um beside any wire at least
# 1.0 um wide over a run of 1.8 um or more).
set width [expr {round(2.0 * $dbu)}]
set spacing [expr {round(1.0 * $dbu)}]
set pitch [expr {$width + $spacing}]

# EXISTING STRAPS
set straps {}
set old_boxes {}
set via ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "M8" && [[$block_via getTopLayer] getName] eq "M9"} {
          set via $block_via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      if {$layer eq "M9"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set span [list [$box yMin] [$box yMax]]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set span [list [$box xMin] [$box xMax]]
      }
      lappend straps [list $layer $net_name $centre $width {*}$span]
      lappend old_boxes $box
    }
  }
}
if {$via eq ""} {
  error "the grid has no via array between M8 and M9"
}
puts "ECO GRID [llength $straps] straps on M8 and M9, via [$via getName]"

# NEW STRAPS
# Between two neighbouring straps the gap is cut into the largest number of
# equal steps of at least one strap pitch that keeps the nets alternating,
# odd between straps of different nets and even between straps of one net.
set added {}
foreach layer {M8 M9} {
  set ordered [lsort -integer -index 2 [lsearch -all -inline -index 0 $straps $layer]]
  foreach net_name {VDD VSS} {
    set own [lsearch -all -inline -index 1 $ordered $net_name]
    set low($net_name) [tcl::mathfunc::min {*}[lmap strap $own { lindex $strap 4 }]]
    set high($net_name) [tcl::mathfunc::max {*}[lmap strap $own { lindex $strap 5 }]]
  }
  foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
    lassign $left - left_net left_centre left_width
    lassign $right - right_net right_centre right_width
    set gap [expr {$right_centre - $left_centre}]
    set steps [expr {$gap / $pitch}]
    if {($steps % 2 == 1) != ($left_net ne $right_net)} {
      incr steps -1
    }
    if {$steps < 2 || ($left_width + $width) / 2 + $spacing > $gap / $steps} {
      continue
    }
    set net_name $left_net
    for {set step 1} {$step < $steps} {incr step} {
      set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      set centre [expr {$left_centre + $step * $gap / $steps}]
      lappend added [list $layer $net_name $centre $width $low($net_name) $high($net_name)]
    }
  }
}

proc strap_box { strap } {
  lassign $strap layer - centre width low high
  set half [expr {$width / 2}]
  if {$layer eq "M9"} {
    return [list [expr {$centre - $half}] $low [expr {$centre + $half}] $high]
  }
  return [list $low [expr {$centre - $half}] $high [expr {$centre + $half}]]
}

# WIDER AND NEW STRAPS
# Every M9 strap is a supply pin, so that a bump pad above may land on any
# strap of its net.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set mesh($net_name) [odb::dbSWire_create $net ROUTED]
  set port($net_name) [lindex [$net getBTerms] 0]
  foreach pin [$port($net_name) getBPins] {
    odb::dbBPin_destroy $pin
  }
}
foreach box $old_boxes {
  odb::dbSBox_destroy $box
}
foreach strap [concat $straps $added] {
  lassign $strap layer net_name
  set box [strap_box $strap]
  odb::dbSBox_create $mesh($net_name) [$tech findLayer $layer] {*}$box STRIPE
  if {$layer eq "M9"} {
    set pin [odb::dbBPin_create $port($net_name)]
    odb::dbBox_create $pin [$tech findLayer M9] {*}$box
    $pin setPlacementStatus FIRM
  }
}

# VIAS
# One array at each crossing of a net's M8 and M9 straps that has a new strap
# and room for the whole array.
set via_width [[$via getBBox] getDX]
set via_height [[$via getBBox] getDY]
set vias 0
foreach net_name {VDD VSS} {
  set old [lsearch -all -inline -index 1 $straps $net_name]
  set new [lsearch -all -inline -index 1 $added $net_name]
  foreach horizontal [concat $old $new] {
    if {[lindex $horizontal 0] ne "M8"} {
      continue
    }
    foreach vertical [concat $old $new] {
      if {[lindex $vertical 0] ne "M9"} {
        continue
      }
      if {$horizontal in $old && $vertical in $old} {
        continue
      }
      lassign [strap_box $horizontal] x0 y0 x1 y1
      lassign [strap_box $vertical] u0 v0 u1 v1
      set left [expr {max($x0, $u0)}]
      set right [expr {min($x1, $u1)}]
      set bottom [expr {max($y0, $v0)}]
      set top [expr {min($y1, $v1)}]
      if {$right - $left < $via_width || $top - $bottom < $via_height} {
        continue
      }
      odb::dbSBox_create $mesh($net_name) $via [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] STRIPE
      incr vias
    }
  }
}
puts "ECO GRID widened [llength $straps] straps, added [llength [lsearch -all -index 0 $added M8]] M8 and [llength [lsearch -all -index 0 $added M9]] M9 straps, $vias via arrays"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(ECO_GRID_OUT)
