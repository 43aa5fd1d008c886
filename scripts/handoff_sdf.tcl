# DELAYS OF ONE CORNER
# One corner a session, so that the SDF carries that corner's delays alone. The flow's constraints give the ports
# their drivers and loads and leave every clock path enabled.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set library_corner [dict get {slow SS fast FF} $corner]

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${library_corner}_*.lib*]] {
  if { ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(OCC_ODB)
read_spef $::env(OCC_SPEF)
read_sdc $::env(MOUSEHOLE_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]

# PROBES
# A controller's output is the first pin that both its PLL clock and scan_clk reach, found from the clock ports so
# that no internal name is assumed. The bench watches it and the output of every cell that it drives, which is the
# root gate or the first buffer of the domain's tree.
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

set scan [clock_reach scan_clk]
set probes {}
foreach {domain port} {tx clk_tx rx clk_rx cfg clk_cfg} {
  set merge [merge_pins $port $scan]
  if { [llength $merge] != 1 } {
    utl::error FLW 985 "$port and scan_clk meet at [llength $merge] pins, expected one"
  }
  set output [lindex $merge 0]
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    foreach driven [get_pins -of_objects $cell -filter "direction==output"] {
      lappend loads $driven
    }
  }
  if { ![llength $loads] } {
    utl::error FLW 986 "The $domain clock output [get_full_name $output] drives no cell"
  }
  lappend probes [list $domain output $output [get_full_name $output]]
  foreach load $loads {
    lappend probes [list $domain [get_property [get_cells -of_objects $load] ref_name] $load [get_full_name $load]]
  }
  utl::info FLW 987 "$domain: controller output [get_full_name $output], [llength $loads] cells driven"
}

# ANNOTATED CELLS
# Icarus looks every SDF instance up among all the netlist's cells. With the whole block's SDF it had not started to
# simulate after 20 minutes, so the SDF keeps the cells that the controllers' behaviour depends on: the clock paths
# from the pins to the probes, and
# the cones into every other input of those cells, through the controllers' own flops, which run on the PLL clocks
# ahead of the controllers. A register clocked after a controller ends a cone. Every other cell runs with zero delay.
proc cone { pin } {
  set cells {}
  foreach cell [get_fanin -to $pin -flat -only_cells] {
    if { [get_full_name $cell] ne "" } {
      lappend cells $cell
    }
  }
  return $cells
}

set pending {}
foreach probe $probes {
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
write_sdf -include_typ -no_timestamp $::env(OCC_SDF)
set stream [open $::env(OCC_SDF).cells w]
dict for {name cell} $annotated {
  puts $stream [get_full_name $cell]
}
close $stream

# Include file for the bench: one signal, domain, kind and name a probe.
set stream [open $::env(OCC_PROBES) w]
puts $stream "localparam int PROBE_COUNT = [llength $probes];"
puts $stream "wire \[PROBE_COUNT - 1:0\] probe_signal;"
puts $stream "string probe_domain \[PROBE_COUNT\];"
puts $stream "string probe_kind \[PROBE_COUNT\];"
puts $stream "string probe_name \[PROBE_COUNT\];"
set index 0
foreach probe $probes {
  lassign $probe domain kind pin name
  puts $stream "assign probe_signal\[$index\] = dut.[verilog_pin $pin];"
  puts $stream "initial probe_domain\[$index\] = \"$domain\";"
  puts $stream "initial probe_kind\[$index\] = \"$kind\";"
  puts $stream "initial probe_name\[$index\] = \"$name\";"
  incr index
}
close $stream
puts "OCC SDF $corner [llength $probes] probes"
