# CLOCK LAYER CHECK
# Every clock net that drives no register, a trunk, tree level or repeater,
# must run on M5 to M7. A pin may reach the layers below for
# its via stack and access: below_per_pin um for each pin in all, and no
# shape there longer than below_shape um. A net of those rules that drives
# registers is routed as a signal, and is listed only if it has a trunk
# rule. Clock gates are not registers here, as global routing treated them
# on the release build 1.0.
source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
if { [info exists ::env(LAYERS_ODB)] } {
  read_db $::env(LAYERS_ODB)
}
set block [ord::get_db_block]
set below_per_pin 2.0
set below_shape 3.0
set low_layers {M1 M2 M3 M4}
set checked 0
set failed 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set trunk [expr { $rule != "NULL" && [$rule getName] in {clock_trunk clock_trunk_wide} }]
  if { !$trunk && [$net getSigType] ne "CLOCK" } {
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
    utl::warn FLW 995 "[$net getName] has no routed wire"
    incr failed
    continue
  }
  set below 0.0
  set longest 0.0
  set total 0.0
  dict for {layer figures} $lengths {
    lassign $figures length shape
    set total [expr { $total + $length }]
    if { $layer in $low_layers } {
      set below [expr { $below + $length }]
      set longest [expr { max($longest, $shape) }]
    }
  }

  if { $registers } {
    if { !$trunk } {
      continue
    }
    puts [format "LAYERS %-36s routed as a signal: %d register clock pins, %.1f of %.1f um below M5" \
      [$net getName] $registers $below $total]
    continue
  }
  incr checked
  set limit [expr { $below_per_pin * $pins }]
  if { $below > $limit || $longest > $below_shape } {
    utl::warn FLW 996 [format "%s runs %.1f of %.1f um below M5, the longest shape %.1f um, over %.1f um for its %d pins or %.1f um" \
      [$net getName] $below $total $longest $limit $pins $below_shape]
    incr failed
  }
}
if { $checked == 0 } {
  utl::error FLW 997 "No clock net to check"
}
if { $failed } {
  utl::error FLW 998 "$failed of $checked clock nets that drive no register leave the clock layers"
}
puts "CLOCK LAYERS PASSED: $checked clock nets that drive no register on M5 to M7"
