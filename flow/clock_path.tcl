source $::env(MOUSEHOLE_ROOT)/flow/clock_session.tcl

proc layer_lengths { net } {
  set lengths [routed_lengths $net]
  if { $lengths eq "" } {
    return "unrouted"
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [lindex [dict get $lengths $layer] 0]]
  }
  return [join $text ", "]
}

proc pin_arrival { pin clock_name corner } {
  return [clock_arrival [get_full_name $pin] $clock_name $corner max]
}

# LATEST PATH BY STAGE
set block [ord::get_db_block]
foreach port {clk_tx clk_rx} {
  lassign [domain_registers $port] flops
  set latest ""
  set latest_time -1
  foreach flop $flops {
    set time [clock_arrival $flop $port $corner max]
    if { $time ne "" && $time > $latest_time } {
      set latest $flop
      set latest_time $time
    }
  }
  if { $latest eq "" } {
    utl::error FLW 970 "No register of $port has a clock arrival"
  }

  set vertex [lindex [[sta::get_port_pin_error pin $latest] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
         && $path_corner eq $corner && $path_clock eq $port
         && abs(([$path arrival] - [[sta::find_clock $port] time rise]) * 1e12 - $latest_time) < 0.05 } {
      set found $path
      break
    }
  }
  $paths finish
  if { $found eq "" } {
    utl::error FLW 971 "No clock path of $port to $latest"
  }

  puts [format "PATH %s %s to %s, %.1f ps" $port $corner $latest $latest_time]
  puts [format "STAGE %-44s %-22s %7s %7s %7s %7s %6s  %s" instance cell wire cell total slew um "input net by layer (um)"]
  set previous_time 0.0
  set previous_xy ""
  set input_time ""
  set input_net ""
  set total_length 0.0
  # The path lists its pins from the register back to the port.
  foreach pin [lreverse [$found pins]] {
    set time [pin_arrival $pin $port $corner]
    if { [sta::Pin_is_top_level_port $pin] } {
      set previous_time $time
      set box [[sta::sta_to_db_port [sta::Pin_port $pin]] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set previous_xy [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if { [sta::Pin_is_load $pin] } {
      set input_time $time
      set input_net [$iterm getNet]
      continue
    }
    set xy [center_of $inst]
    set distance [expr { abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1]) }]
    set total_length [expr { $total_length + $distance }]
    set slew [expr { [get_property $pin slew_max_rise] }]
    puts [format "STAGE %-44s %-22s %7.1f %7.1f %7.1f %7.1f %6.1f  %s" $inst_name [[$inst getMaster] getName] \
      [expr { $input_time - $previous_time }] [expr { $time - $input_time }] [expr { $time - $previous_time }] \
      $slew $distance [layer_lengths $input_net]]
    set previous_time $time
    set previous_xy $xy
  }
  set xy [center_of $inst]
  set distance [expr { abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1]) }]
  puts [format "STAGE %-44s %-22s %7.1f %7s %7.1f %7s %6.1f  %s" $latest register \
    [expr { $latest_time - $previous_time }] "" [expr { $latest_time - $previous_time }] "" $distance \
    [layer_lengths $input_net]]
  puts [format "PATH %s %s total %.1f ps over %.1f um between cells" $port $corner $latest_time \
    [expr { $total_length + $distance }]]
}
