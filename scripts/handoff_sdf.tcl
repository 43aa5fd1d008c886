# DELAYS OF ONE CORNER
# One corner a session, so that the SDF carries that corner's delays alone. The flow's constraints give the ports
# their drivers and loads and leave every clock path enabled. With OCC_VERILOG the session reads that netlist in
# place of the database and writes no SDF, for a run with zero delay.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set zero_delay [info exists ::env(OCC_VERILOG)]
set library_corner [dict get {slow SS fast FF zero SS} $corner]

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${library_corner}_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if { $zero_delay } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_*.lef] {
    read_lef $lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(OCC_VERILOG)
  link_design mousehole_fec
} else {
  read_db $::env(OCC_ODB)
  read_spef $::env(OCC_SPEF)
}
read_sdc $::env(MOUSEHOLE_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]

# PROBES
# A controller's outputs are the pins that both its PLL clock and scan_clk reach and that no such pin feeds, found
# from the clock ports so that no internal name is assumed: one output, or a gated output and a free one. An output
# is gated when the enable of its functional gate, the gate on its PLL-only input, comes from a register clocked
# after a controller, which is the root enable. The bench watches each output and the output of every cell it drives
# that passes the clock on, such as the root gate or the first buffer of the domain's tree. A probe behind a gate
# with an enable, the gated output or a gate that an output drives, passes a PLL pulse in function only when the
# gate's enable or test enable is high at the gate's clock rise.
proc clock_reach { port } {
  set reach {}
  foreach pin [get_fanout -from [get_ports $port] -flat] {
    dict set reach [get_full_name $pin] 1
  }
  return $reach
}

proc merge_pins { port scan } {
  set own [clock_reach $port]
  set found {}
  dict for {name unused} $own {
    if { ![dict exists $scan $name] } {
      continue
    }
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set upstream 0
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
      set input_name [get_full_name $input]
      if { [dict exists $own $input_name] && [dict exists $scan $input_name] } {
        set upstream 1
      }
    }
    if { !$upstream } {
      lappend found $pin
    }
  }
  return $found
}

proc verilog_pin { pin } {
  return "[get_full_name [get_cells -of_objects $pin]].[get_property $pin lib_pin_name]"
}

# Clock and enable inputs of a cell: the inputs that a clock reaches, and the others
proc clock_inputs { cell own } {
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    if { [dict exists $own [get_full_name $input]] } {
      lappend inputs $input
    }
  }
  return $inputs
}

proc enable_inputs { cell own scan } {
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    set name [get_full_name $input]
    if { ![dict exists $own $name] && ![dict exists $scan $name] } {
      lappend inputs $input
    }
  }
  return $inputs
}

# The functional gate of an output: back from its PLL-only input to the first cell with an enable
proc functional_gate { output own scan } {
  set cell [get_cells -of_objects $output]
  for { set step 0 } { $step < 8 } { incr step } {
    set next ""
    foreach input [clock_inputs $cell $own] {
      if { ![dict exists $scan [get_full_name $input]] } {
        set next $input
      }
    }
    if { $next eq "" } {
      return ""
    }
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $next] -filter "direction==output"]]
    if { [llength [enable_inputs $cell $own $scan]] } {
      return $cell
    }
  }
  return ""
}

proc cone { pin } {
  set cells {}
  foreach cell [get_fanin -to $pin -flat -only_cells] {
    if { [get_full_name $cell] ne "" } {
      lappend cells $cell
    }
  }
  return $cells
}

# A gate carries the root enable when a register clocked after a controller starts its enable's cone
proc after_controller { pins scan } {
  foreach pin $pins {
    foreach source [cone $pin] {
      foreach input [get_pins -of_objects $source -filter "direction==input"] {
        if { [dict exists $scan [get_full_name $input]] } {
          return 1
        }
      }
    }
  }
  return 0
}

# One probe: domain, kind, pin, name, output label, and the gate whose enable it follows or ""
set scan [clock_reach scan_clk]
set probes {}
foreach {domain port} {tx clk_tx rx clk_rx cfg clk_cfg} {
  set own [clock_reach $port]
  set merge [merge_pins $port $scan]
  set expected [expr { $domain eq "cfg" ? "one" : "one or two" }]
  if { [llength $merge] < 1 || [llength $merge] > ($domain eq "cfg" ? 1 : 2) } {
    utl::error FLW 985 "$port and scan_clk meet at [llength $merge] pins, expected $expected"
  }
  set labels {}
  foreach output $merge {
    set gate ""
    set label free
    if { $domain ne "cfg" } {
      set gate [functional_gate $output $own $scan]
      if { $gate eq "" } {
        utl::error FLW 992 "The $domain clock output [get_full_name $output] has no functional gate"
      }
      if { [after_controller [enable_inputs $gate $own $scan] $scan] } {
        set label gated
      }
    }
    if { $domain eq "cfg" } {
      set label muxed
    }
    lappend labels $label
    if { $label ne "gated" } {
      set gate ""
    }
    set loads {}
    set driven 0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      incr driven
      set cell [get_cells -of_objects $load]
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if { [dict exists $own [get_full_name $pin]] } {
          lappend loads [list $pin [expr { [llength [enable_inputs $cell $own $scan]] ? $cell : "" }]]
        }
      }
    }
    if { !$driven } {
      utl::error FLW 986 "The $domain clock output [get_full_name $output] drives no cell"
    }
    lappend probes [list $domain output $output [get_full_name $output] $label $gate]
    foreach load $loads {
      lassign $load pin load_gate
      lappend probes [list $domain [get_property [get_cells -of_objects $pin] ref_name] $pin [get_full_name $pin] \
        $label $load_gate]
    }
    utl::info FLW 987 "$domain: $label controller output [get_full_name $output], $driven pins driven,\
 [llength $loads] of them passing the clock on"
  }
  if { [llength $merge] == 2 && [lsort $labels] ne {free gated} } {
    utl::error FLW 993 "The $domain clock outputs are [join $labels { and }], expected one gated and one free"
  }
}

# ANNOTATED CELLS
# Icarus looks every SDF instance up among all the netlist's cells. With the whole block's SDF it had not started to
# simulate after 20 minutes, so the SDF keeps the cells that the controllers' behaviour depends on: the clock paths
# from the pins to the probes, and
# the cones into every other input of those cells, through the controllers' own flops, which run on the PLL clocks
# ahead of the controllers. A register clocked after a controller ends a cone. Every other cell runs with zero delay,
# and every cell in a run with zero delay.
set pending {}
if { $zero_delay } {
  set probes_annotated {}
} else {
  set probes_annotated $probes
}
foreach probe $probes_annotated {
  foreach cell [cone [lindex $probe 2]] {
    lappend pending [list $cell 1]
  }
}
set annotated {}
while { [llength $pending] } {
  lassign [lindex $pending 0] cell expand
  set pending [lrange $pending 1 end]
  if { [dict exists $annotated [get_full_name $cell]] } {
    continue
  }
  dict set annotated [get_full_name $cell] $cell
  if { !$expand } {
    continue
  }
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    foreach source [cone $input] {
      set after_controller 0
      foreach source_input [get_pins -of_objects $source -filter "direction==input"] {
        if { [dict exists $scan [get_full_name $source_input]] } {
          set after_controller 1
        }
      }
      lappend pending [list $source [expr { !$after_controller }]]
    }
  }
}
utl::info FLW 991 "[dict size $annotated] cells annotated"

# A case in tests/cases may change the netlist here, to show the bench failing.
if { [info exists ::env(OCC_EDIT)] } {
  source $::env(OCC_EDIT)
}

# NAMES
# Icarus reads no escaped name in an SDF path, so every instance and internal net whose name needs escaping gets a
# plain one, in this session only, before the netlist and the SDF are written.
proc plain_name { name taken_name } {
  upvar $taken_name taken
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  if { ![regexp {^[A-Za-z_]} $plain] } {
    set plain "n_$plain"
  }
  set candidate $plain
  set count 0
  while { [dict exists $taken $candidate] } {
    incr count
    set candidate "${plain}_$count"
  }
  dict set taken $candidate 1
  return $candidate
}

set block [ord::get_db_block]
set taken {}
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
foreach net [$block getNets] {
  dict set taken [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  if { ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$inst getName]] } {
    $inst rename [plain_name [$inst getName] taken]
    incr renamed
  }
}
foreach net [$block getNets] {
  if { [llength [$net getBTerms]] || [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$net getName]] } {
    continue
  }
  $net rename [plain_name [$net getName] taken]
  incr renamed
}
utl::info FLW 988 "$renamed names made plain"

# NETLIST AND DELAYS
if { [info exists ::env(OCC_NETLIST)] } {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP)} [$master getType]] } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(OCC_NETLIST)
}
if { !$zero_delay } {
  write_sdf -include_typ -no_timestamp $::env(OCC_SDF)
  set stream [open $::env(OCC_SDF).cells w]
  dict for {name cell} $annotated {
    puts $stream [get_full_name $cell]
  }
  close $stream
}

# Include file for the bench: one signal, domain, kind, name and output label a probe, and for a probe behind a gate
# with an enable, that gate's clock input and the OR of its other inputs.
set stream [open $::env(OCC_PROBES) w]
puts $stream "localparam int PROBE_COUNT = [llength $probes];"
puts $stream "wire \[PROBE_COUNT - 1:0\] probe_signal;"
puts $stream "wire \[PROBE_COUNT - 1:0\] probe_gate_clock;"
puts $stream "wire \[PROBE_COUNT - 1:0\] probe_gate_enable;"
puts $stream "bit probe_gated \[PROBE_COUNT\];"
puts $stream "string probe_domain \[PROBE_COUNT\];"
puts $stream "string probe_kind \[PROBE_COUNT\];"
puts $stream "string probe_name \[PROBE_COUNT\];"
puts $stream "string probe_output \[PROBE_COUNT\];"
set index 0
set gated 0
foreach probe $probes {
  lassign $probe domain kind pin name label gate
  puts $stream "assign probe_signal\[$index\] = dut.[verilog_pin $pin];"
  if { $gate ne "" } {
    set own [clock_reach [dict get {tx clk_tx rx clk_rx cfg clk_cfg} $domain]]
    set enables {}
    foreach input [enable_inputs $gate $own $scan] {
      lappend enables "dut.[verilog_pin $input]"
    }
    puts $stream "assign probe_gate_clock\[$index\] = dut.[verilog_pin [lindex [clock_inputs $gate $own] 0]];"
    puts $stream "assign probe_gate_enable\[$index\] = [join $enables { | }];"
    puts $stream "initial probe_gated\[$index\] = 1;"
    incr gated
  } else {
    puts $stream "assign probe_gate_clock\[$index\] = 1'b0;"
    puts $stream "assign probe_gate_enable\[$index\] = 1'b1;"
    puts $stream "initial probe_gated\[$index\] = 0;"
  }
  puts $stream "initial probe_domain\[$index\] = \"$domain\";"
  puts $stream "initial probe_kind\[$index\] = \"$kind\";"
  puts $stream "initial probe_name\[$index\] = \"$name\";"
  puts $stream "initial probe_output\[$index\] = \"$label\";"
  incr index
}
close $stream
puts "OCC SDF $corner [llength $probes] probes, $gated behind a gate with an enable"
