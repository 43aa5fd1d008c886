# CLOCK ARRIVALS AT REGISTERS
# The arrival of a clock's rising edge at a register's clock pin, from the
# clock port, in ps, at one corner: the latest (max) or the earliest (min).
# Clocks must be propagated and parasitics estimated first.
proc clock_arrival { pin_name clock_name corner side } {
  set pin [sta::get_port_pin_error pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock mark] } {
      continue
    }
    if { $path_corner ne $corner || $path_clock ne $clock_name || $mark ne "^" } {
      continue
    }
    set time [expr { ([$path arrival] - [[sta::find_clock $clock_name] time rise]) * 1e12 }]
    if { $found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found) } {
      set found $time
    }
  }
  $paths finish
  return $found
}

# REGISTERS OF A DOMAIN
# Flops whose clock traces to the port, the clock controllers' own flops
# left out, since they run ahead of the controller. Macros are listed apart.
proc domain_registers { port } {
  set flops {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      foreach pin {clk wclk rclk} {
        if { [clock_port_of_inst $inst $pin] eq $port } {
          lappend macros "[$inst getName]/$pin"
        }
      }
      continue
    }
    if { ![regexp {^(SDFH|DFF)} [$master getName]] || [string match u_occ_* [$inst getName]] } {
      continue
    }
    if { [clock_port_of_inst $inst CLK] eq $port } {
      lappend flops "[$inst getName]/CLK"
    }
  }
  return [list $flops $macros]
}

# Latest arrival, earliest arrival and mean of the latest arrivals over the
# pins, in ps.
proc arrival_figures { pins clock_name corner } {
  # Arrivals exist only once the timer has searched both ways.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set late {}
  set early {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock_name $corner max]
    if { $time ne "" } {
      lappend late $time
      lappend early [clock_arrival $pin $clock_name $corner min]
    }
  }
  if { ![llength $late] } {
    return {}
  }
  set mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] $mean [llength $late] \
    [tcl::mathfunc::min {*}$early]]
}
