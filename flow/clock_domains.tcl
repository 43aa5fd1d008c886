# CLOCK DOMAIN OF A NET
# Traced back through buffers, clock gates, the controllers' OR and the cfg
# multiplexer to a functional clock port. A clock gate is followed through
# its clock pin only. scan_clk is passed over, since every domain reaches it
# in test mode.
proc clock_port_of { net { depth 0 } } {
  global clock_port_memo
  set key [$net getName]
  if { [info exists clock_port_memo($key)] } {
    return $clock_port_memo($key)
  }
  set clock_port_memo($key) ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in {clk_tx clk_rx clk_cfg} } {
      set clock_port_memo($key) [$bterm getName]
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || $depth > 40 } {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF|DHL|DLL|fake)} $master] } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set port [clock_port_of [$iterm getNet] [expr { $depth + 1 }]]
    if { $port ne "" } {
      set clock_port_memo($key) $port
      return $port
    }
  }
  return ""
}

proc clock_port_of_inst { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return ""
  }
  return [clock_port_of [$iterm getNet]]
}

proc center_of { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc place_at { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# GROUPS OF SINKS BY LOCATION
# A sink is a list of an object, x and y. Groups come from halving the sinks
# along the longer side of their extent until each holds at most limit
# sinks within extent um.
proc split_group { sinks limit { extent 1e9 } } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $limit && max($width, $height) <= $extent || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_group [lrange $sorted 0 [expr { $half - 1 }]] $limit $extent] \
    [split_group [lrange $sorted $half end] $limit $extent]]
}

proc group_centre { group } {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    set sum_x [expr { $sum_x + [lindex $sink 1] }]
    set sum_y [expr { $sum_y + [lindex $sink 2] }]
  }
  return [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
}

# WIRE SHAPES
# Each shape of a wire as {layer xmin ymin xmax ymax} in database units, a via
# as {via name} with its origin in place of the box.
proc wire_shapes { wire } {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $step] } {
      set shape [$step cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        set outline [$via getBBox]
        lappend shapes [list via [$via getName] [expr { [$shape xMin] - [$outline xMin] }] \
          [expr { [$shape yMin] - [$outline yMin] }]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# ROUTED LENGTH BY LAYER
# In um, over the whole net, every branch included: for each layer the total
# and the longest single shape. Empty for a net that has no wire.
proc routed_lengths { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x1 y1 x2 y2
    if { $layer eq "via" } {
      continue
    }
    set length [expr { max($x2 - $x1, $y2 - $y1) / double($dbu) }]
    set total $length
    set longest $length
    if { [dict exists $lengths $layer] } {
      lassign [dict get $lengths $layer] total longest
      set total [expr { $total + $length }]
      set longest [expr { max($longest, $length) }]
    }
    dict set lengths $layer [list $total $longest]
  }
  return $lengths
}
