# CLOCK TREE FIGURES
# Insertion delay and skew of each functional clock at one corner. Insertion
# delay counts from the clock port to the register's clock pin,
# controller and root gate included. Every flop whose clock traces to the
# port is counted, gated or not, except the controllers' own flops, which
# run ahead of the controller. Macro clock pins are listed apart.
source $::env(MOUSEHOLE_ROOT)/flow/clock_session.tcl

# FIGURES BY CLOCK
set insertion_limit 350.0
set skew_limit 80.0
set failed 0
set pins_of {}
foreach port {clk_tx clk_rx clk_cfg} {
  lassign [domain_registers $port] flops macros
  dict set pins_of $port $flops
  lassign [arrival_figures $flops $port $corner] latest earliest mean count
  set skew [expr { $latest - $earliest }]
  puts [format "CLOCK %-7s %-4s registers %5d  insertion %6.1f ps  earliest %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
    $port $corner $count $latest $earliest $mean $skew]
  foreach macro $macros {
    set arrival [clock_arrival $macro $port $corner max]
    puts [format "MACRO %-7s %-4s %-50s %6.1f ps, %+6.1f ps against the mean" $port $corner $macro $arrival \
      [expr { $arrival - $mean }]]
  }
  if { $port ne "clk_cfg" && ($latest > $insertion_limit || $skew > $skew_limit) } {
    set failed 1
  }
}

# CFG AND TX TOGETHER
# The two are timed as one, so their registers count as one set.
set both [concat [dict get $pins_of clk_tx] [dict get $pins_of clk_cfg]]
set late {}
foreach pin [dict get $pins_of clk_tx] {
  lappend late [clock_arrival $pin clk_tx $corner max]
}
foreach pin [dict get $pins_of clk_cfg] {
  lappend late [clock_arrival $pin clk_cfg $corner max]
}
set pair_skew [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
puts [format "PAIR    cfg/tx  %-4s registers %5d  skew %5.1f ps" $corner [llength $late] $pair_skew]
if { $pair_skew > $skew_limit } {
  set failed 1
}
puts [expr { $failed ? "CLOCK TARGETS MISSED at $corner" : "CLOCK TARGETS MET at $corner" }]
