# CLOCK LAYER CHECK
# Every net of the trunk rules that drives no register, a trunk, tree level
# or repeater, must run on M5 to M7. Up to below_limit um a pin may sit on
# the layers below, for its via stack and access. A net of those rules that
# drives registers is routed as a signal, and is listed only.
source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
if { [info exists ::env(LAYERS_ODB)] } {
  read_db $::env(LAYERS_ODB)
}
set block [ord::get_db_block]
set below_limit 2.0
set low_layers {M1 M2 M3 M4}
set checked 0
set failed 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" || [$rule getName] ni {clock_trunk clock_trunk_wide} } {
    continue
  }
  set pins 0
  set registers 0
  foreach iterm [$net getITerms] {
    incr pins
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]) } {
      incr registers
    }
  }
  incr pins [llength [$net getBTerms]]

  # LENGTH BY LAYER
  set lengths [routed_lengths $net]
  if { $lengths eq "" } {
    utl::warn FLW 981 "[$net getName] has no routed wire"
    incr failed
    continue
  }
  set below 0.0
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr { $total + $length }]
    if { $layer in $low_layers } {
      set below [expr { $below + $length }]
    }
  }

  if { $registers } {
    puts [format "LAYERS %-36s routed as a signal: %d register clock pins, %.1f of %.1f um below M5" \
      [$net getName] $registers $below $total]
    continue
  }
  incr checked
  set limit [expr { $below_limit * $pins }]
  if { $below > $limit } {
    utl::warn FLW 982 [format "%s runs %.1f of %.1f um below M5, over %.1f um for its %d pins" \
      [$net getName] $below $total $limit $pins]
    incr failed
  }
}
if { $checked == 0 } {
  utl::error FLW 983 "No trunk or tree net to check"
}
if { $failed } {
  utl::error FLW 984 "$failed of $checked trunk and tree nets leave the clock layers"
}
puts "CLOCK LAYERS PASSED: $checked trunk and tree nets on M5 to M7"
