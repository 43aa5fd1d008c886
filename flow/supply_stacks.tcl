set block [ord::get_db_block]
set tech [ord::get_db_tech]
set nm [expr { [$block getDbUnitsPerMicron] / 1000 }]

# SUPPLY STACKS FROM M5 TO M8
# pdngen joins each M5 strap to the M8 stripe across it by one stack of
# vias. Its M6 landing is as tall as the stack, 1.536 um, where the deck
# allows M6 at most 0.64 um across its direction (M6.W.2). Its V7 array
# has one cut more than the arrays below, and the two end cuts reach the
# ends of their M7, so they lack 11 nm of M7 on two opposite sides
# (V7.M7.EN.1). Each such stack is rebuilt in place from three M6 landings
# of six cuts each and one M7 bar over 20 V7 cuts. Every new shape lies
# inside the old M6 and M7 shapes, so no signal wire comes closer.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set v5 [$tech findLayer V5]
set v6 [$tech findLayer V6]
set v7 [$tech findLayer V7]
set cut_pitch [expr { 78 * $nm }]
set enclosure [expr { 11 * $nm }]
set landing_cuts 6
set landing_step [expr { 546 * $nm }]
set bar_cuts 20

proc cut_offsets { count pitch } {
  set offsets {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend offsets [expr { round(($index - ($count - 1) / 2.0) * $pitch) }]
  }
  return $offsets
}

proc layer_box { via layer } {
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $layer } {
      return $box
    }
  }
  return ""
}

proc cut_boxes { via } {
  set cuts {}
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getType] eq "CUT" } {
      lappend cuts $box
    }
  }
  return $cuts
}

# Least M7 beyond the V7 cuts of a via, along the bar.
proc bar_end_enclosure { via m7 } {
  set bar [layer_box $via $m7]
  set least 1000000
  foreach cut [cut_boxes $via] {
    set least [expr { min($least, [$cut yMin] - [$bar yMin], [$bar yMax] - [$cut yMax]) }]
  }
  return $least
}

# Old stacks that break either rule
set stacks {}
set old_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 990 "The database has no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    set landing_vias {}
    set upper_vias {}
    set landing_fills {}
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          continue
        }
        set bottom [$via getBottomLayer]
        if { $bottom eq $m5 && [$via getTopLayer] eq $m6 } {
          lappend landing_vias $box
        } elseif { $bottom eq $m6 || $bottom eq $m7 } {
          lappend upper_vias $box
        }
      } elseif { [$box getTechLayer] eq $m6 } {
        lappend landing_fills $box
      }
    }
    foreach landing $landing_vias {
      lassign [$landing getViaXY] x y
      set parts [list $landing]
      set landing_height [[layer_box [$landing getBlockVia] $m6] getDY]
      set bar_box ""
      foreach box [concat $upper_vias $landing_fills] {
        if { [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y } {
          lappend parts $box
          if { [$box isVia] && [[$box getBlockVia] getBottomLayer] eq $m7 } {
            set bar_box $box
          } elseif { [$box isVia] } {
            set landing_height [expr { max($landing_height, [[layer_box [$box getBlockVia] $m6] getDY]) }]
          } else {
            set landing_height [expr { max($landing_height, [$box getDY]) }]
          }
        }
      }
      if { $bar_box eq "" } {
        utl::error FLW 991 "Supply via at [expr { $x / 1000.0 / $nm }] [expr { $y / 1000.0 / $nm }] um reaches no M8 stripe"
      }
      set bar_via [$bar_box getBlockVia]
      if { $landing_height <= 640 * $nm && [bar_end_enclosure $bar_via $m7] >= $enclosure } {
        continue
      }
      lappend stacks [list $swire $x $y [layer_box $bar_via $m7] [layer_box $bar_via $m8] \
        [[layer_box [$landing getBlockVia] $m6] getDY] [$bar_box getWireShapeType]]
      lappend old_boxes {*}$parts
    }
  }
}
if { ![llength $stacks] } {
  utl::info FLW 992 "No supply stack from M5 to M8 breaks M6.W.2 or V7.M7.EN.1"
  return
}

# New vias
# A landing holds six V5 and six V6 cuts on a 0.444 um M6 landing, three
# landings 0.546 um apart leave 102 nm of M6 between them. The bar keeps
# the old M7 and M8 extent and holds 20 V7 cuts.
set landing_offsets [cut_offsets $landing_cuts $cut_pitch]
set landing_half [expr { [lindex $landing_offsets end] + 16 * $nm + $enclosure }]

set lower [odb::dbVia_create $block supply_landing_m5_m6]
odb::dbBox_create $lower $m5 [expr { -60 * $nm }] -$landing_half [expr { 60 * $nm }] $landing_half
odb::dbBox_create $lower $m6 [expr { -23 * $nm }] -$landing_half [expr { 23 * $nm }] $landing_half
foreach offset $landing_offsets {
  odb::dbBox_create $lower $v5 [expr { -12 * $nm }] [expr { $offset - 16 * $nm }] [expr { 12 * $nm }] [expr { $offset + 16 * $nm }]
}

set middle [odb::dbVia_create $block supply_landing_m6_m7]
odb::dbBox_create $middle $m6 [expr { -27 * $nm }] [expr { -$landing_half + $enclosure }] [expr { 27 * $nm }] [expr { $landing_half - $enclosure }]
odb::dbBox_create $middle $m7 [expr { -16 * $nm }] -$landing_half [expr { 16 * $nm }] $landing_half
foreach offset $landing_offsets {
  odb::dbBox_create $middle $v6 [expr { -16 * $nm }] [expr { $offset - 16 * $nm }] [expr { 16 * $nm }] [expr { $offset + 16 * $nm }]
}

lassign [lindex $stacks 0] swire x y bar_m7 bar_m8
set upper [odb::dbVia_create $block supply_bar_m7_m8]
odb::dbBox_create $upper $m7 [$bar_m7 xMin] [$bar_m7 yMin] [$bar_m7 xMax] [$bar_m7 yMax]
odb::dbBox_create $upper $m8 [$bar_m8 xMin] [$bar_m8 yMin] [$bar_m8 xMax] [$bar_m8 yMax]
foreach offset [cut_offsets $bar_cuts $cut_pitch] {
  odb::dbBox_create $upper $v7 [expr { -16 * $nm }] [expr { $offset - 16 * $nm }] [expr { 16 * $nm }] [expr { $offset + 16 * $nm }]
}
if { [bar_end_enclosure $upper $m7] < $enclosure } {
  utl::error FLW 993 "The M7 bar leaves [bar_end_enclosure $upper $m7] dbu beyond its end cuts"
}

# Rebuild
foreach box $old_boxes {
  odb::dbSBox_destroy $box
}
set outer_half [expr { $landing_step + $landing_half }]
foreach stack $stacks {
  lassign $stack swire x y bar_m7 bar_m8 old_landing shape
  if { 2 * $outer_half > $old_landing || [$bar_m7 getDY] != [[layer_box $upper $m7] getDY] } {
    utl::error FLW 994 "New stack at $x $y would reach beyond the old one"
  }
  foreach step [list -$landing_step 0 $landing_step] {
    set landing_y [expr { $y + $step }]
    odb::dbSBox_create $swire $lower $x $landing_y $shape
    odb::dbSBox_create $swire $middle $x $landing_y $shape
    # The two landing vias leave 4 nm notches in M6 at the corners.
    odb::dbSBox_create $swire $m6 [expr { $x - 27 * $nm }] [expr { $landing_y - $landing_half }] \
      [expr { $x + 27 * $nm }] [expr { $landing_y + $landing_half }] DRCFILL
  }
  odb::dbSBox_create $swire $upper $x $y $shape
}
utl::info FLW 995 "Rebuilt [llength $stacks] supply stacks from M5 to M8, [llength $old_boxes] old shapes removed"
