source $::env(MOUSEHOLE_FLOORPLAN)

# PORTS BY GROUP
# A group lists its ports in the order in which they lie along the edge,
# from west to east or from south to north, buses from bit 0.
proc bit_order { left right } {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $left -> left_base left_bit
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $right -> right_base right_bit
  if { $left_base ne $right_base } {
    return [string compare $left_base $right_base]
  }
  if { $left_bit eq "" } {
    set left_bit 0
  }
  if { $right_bit eq "" } {
    set right_bit 0
  }
  return [expr { $left_bit - $right_bit }]
}

proc ports_matching { patterns } {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
    if { ![llength $names] } {
      utl::error FLW 901 "No port matches $pattern"
    }
    lappend found {*}[lsort -command bit_order $names]
  }
  return $found
}

# PLACEMENT ON TRACKS
# Pins of a group are spread evenly over its range and alternate between
# the layers given, each on a track of its layer.
proc track_position { layer_name position } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $origin }]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr { round(($position * $dbu - $origin) / double($pitch)) }]
  return [expr { double($origin + $step * $pitch) / $dbu }]
}

proc place_group { group ports layers } {
  lassign $::floorplan::pins($group) edge start end
  lassign $::floorplan::die die_x0 die_y0 die_x1 die_y1
  set count [llength $ports]
  set pitch [expr { ($end - $start) / double($count) }]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [track_position $layer [expr { $start + ($index + 0.5) * $pitch }]]
    switch $edge {
      south {
        set location [list $along $die_y0]
        set size [list $width 0.4]
      }
      north {
        set location [list $along $die_y1]
        set size [list $width 0.4]
      }
      west {
        set location [list $die_x0 $along]
        set size [list 0.4 $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  utl::info FLW 902 "Placed $count pins of $group on the $edge edge, pitch [format %.3f $pitch] um"
}

# SOUTH EDGE
place_group phy_tx [ports_matching {phy_tx_data* phy_tx_valid}] {M5 M7}
place_group phy_rx [ports_matching {phy_rx_data* phy_rx_valid}] {M5 M7}

# NORTH EDGE
place_group host_tx [ports_matching {host_tx_data* host_tx_valid host_tx_ready}] {M5 M7}
place_group host_rx [ports_matching {host_rx_data* host_rx_valid host_rx_last host_rx_verdict*}] {M5 M7}

# WEST EDGE
place_group test [ports_matching {scan_in* scan_out* scan_en test_mode test_occ_sel}] {M4 M6}
place_group clock_cfg [ports_matching {clk_cfg scan_clk rst_cfg_n}] {M6}
place_group axi_write [ports_matching {s_axi_aw* s_axi_w* s_axi_b*}] {M4 M6}
place_group clock_tx [ports_matching {rst_tx_n clk_tx}] {M6}
place_group clock_rx [ports_matching {clk_rx rst_rx_n}] {M6}
place_group axi_read [ports_matching {s_axi_ar* s_axi_r*}] {M4 M6}

# EVERY PORT PLACED
foreach bterm [[ord::get_db_block] getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] != "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    utl::error FLW 903 "Port [$bterm getName] has no place in any pin group"
  }
}
