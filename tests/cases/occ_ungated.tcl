# The transmit controller's output cell takes the PLL clock straight from the pin's trunk in place of its gated copy,
# so every PLL pulse passes in shift and capture. The output is the gated one, or the only one of a controller that
# has one. Sourced by scripts/handoff_sdf.tcl after the probes are found.
set own [clock_reach clk_tx]
set output ""
foreach probe $probes {
  lassign $probe domain kind pin name label
  if { $domain eq "tx" && $kind eq "output" && ($output eq "" || $label eq "gated") } {
    set output $pin
  }
}
set edited 0
foreach input [get_pins -of_objects [get_cells -of_objects $output] -filter "direction==input"] {
  set name [get_full_name $input]
  if { ![dict exists $own $name] || [dict exists $scan $name] } {
    continue
  }
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
  foreach gate_input [get_pins -of_objects $gate -filter "direction==input"] {
    if { [dict exists $own [get_full_name $gate_input]] } {
      set pll [sta::sta_to_db_net [get_nets -of_objects $gate_input]]
    }
  }
  set iterm [sta::sta_to_db_pin $input]
  $iterm disconnect
  $iterm connect $pll
  puts "OCC EDIT $name now on [$pll getName]"
  incr edited
}
if { $edited != 1 } {
  utl::error FLW 989 "Expected one gated PLL clock input at [get_full_name $output], found $edited"
}
