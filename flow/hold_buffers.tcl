set root $::env(MOUSEHOLE_ROOT)
source $root/flow/clock_domains.tcl
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold { inst } {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc is_register { master } {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# ENDS OF A NET
# Traced through combinational cells, hold buffers included, to registers,
# macros and ports, at most depth cells deep. Each end is a kind and, for a
# register, its clock port.
proc ends_forward { net depth } {
  set ends {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend ends [list output ""]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      lappend ends [list macro ""]
    } elseif { [is_register $master] } {
      if { $pin eq "SI" } {
        lappend ends [list chain [clock_port_of_inst $inst CLK]]
      } elseif { $pin ni {CLK SE} } {
        lappend ends [list data [clock_port_of_inst $inst CLK]]
      }
    } elseif { $depth > 0 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend ends {*}[traced ends_forward [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $ends
}

# START OF A NET
# Traced back through buffers and combinational cells, at most depth cells
# deep, to ports and registers.
proc starts_backward { net depth } {
  set starts {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend starts [list input ""]
    }
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return $starts
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set clock [clock_port_of_inst $inst clk]
    if { $clock eq "" } {
      set clock [clock_port_of_inst $inst rclk]
    }
    lappend starts [list macro $clock]
  } elseif { [is_register $master] } {
    lappend starts [list register [clock_port_of_inst $inst CLK]]
  } elseif { $depth > 0 } {
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend starts {*}[traced starts_backward [$input getNet] [expr { $depth - 1 }]]
      }
    }
  }
  return $starts
}

# Each net is traced once a direction and depth.
proc traced { direction net depth } {
  global trace_memo
  set key "$direction [$net getName] $depth"
  if { ![info exists trace_memo($key)] } {
    set trace_memo($key) {}
    set trace_memo($key) [lsort -unique [$direction $net $depth]]
  }
  return $trace_memo($key)
}

# CLASS OF EACH BUFFER
# A buffer takes the first class that its start or its ends give, in the
# order of the table.
set classes {port_inputs chain_links macro_inputs port_outputs cfg_to_tx tx_to_cfg crossings within_domain}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $input eq "" || $output eq "" || $input == "NULL" || $output == "NULL" } {
    utl::error FLW 972 "Hold buffer [$inst getName] is not connected"
  }
  set starts [traced starts_backward $input 12]
  set ends [traced ends_forward $output 12]
  set start_kinds [lsort -unique [lmap start $starts { lindex $start 0 }]]
  set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
  set start_clocks [lsort -unique [lmap start $starts { lindex $start 1 }]]
  set end_clocks [lsort -unique [lmap end $ends { lindex $end 1 }]]
  if { "input" in $start_kinds } {
    set class port_inputs
  } elseif { "chain" in $end_kinds } {
    set class chain_links
  } elseif { "macro" in $end_kinds } {
    set class macro_inputs
  } elseif { "output" in $end_kinds } {
    set class port_outputs
  } elseif { "clk_cfg" in $start_clocks && "clk_tx" in $end_clocks } {
    set class cfg_to_tx
  } elseif { "clk_tx" in $start_clocks && "clk_cfg" in $end_clocks } {
    set class tx_to_cfg
  } elseif { [llength [lsort -unique [concat $start_clocks $end_clocks]]] > 1 } {
    set class crossings
  } else {
    set class within_domain
  }
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr { $area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr total
}

puts [format "HOLD %-14s %7s %10s" class buffers "area (um2)"]
set total_area 0.0
foreach class $classes {
  puts [format "HOLD %-14s %7d %10.1f" $class $count($class) $area($class)]
  set total_area [expr { $total_area + $area($class) }]
}
puts [format "HOLD %-14s %7d %10.1f" total $total $total_area]
