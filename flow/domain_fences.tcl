source $::env(MOUSEHOLE_ROOT)/flow/clock_domains.tcl
source $::env(MOUSEHOLE_FLOORPLAN)
source $::env(MOUSEHOLE_ROOT)/flow/scan_enable_tree.tcl

# DOMAIN FENCES FOR GLOBAL PLACEMENT
# Without fences, timing-driven placement pulls receive registers toward the
# crossings and the configuration strip, and the receive tree then spans the
# die. Each receive and cfg cell is fenced into its band for global
# placement only; flow/domain_fences_release.tcl removes the fences after it,
# so that legalisation and the repair buffers of later stages are free.
set block [ord::get_db_block]
set bit_of [dict create clk_tx 1 clk_rx 2 clk_cfg 4]

proc is_sequential { master } {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]
}

# REGISTERS BY DOMAIN
# A flop or clock gate belongs to the domain of its clock pin.
array set domain_mask {}
set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![is_sequential $master] || [[$inst getMaster] isBlock] } {
    continue
  }
  set port [clock_port_of_inst $inst CLK]
  if { $port eq "" } {
    continue
  }
  set bit [dict get $bit_of $port]
  set domain_mask([$inst getName]) $bit
  lappend queue [list $inst $bit]
}

# Output ports count as registers of the domain that times them. Port
# buffers are added after global placement (flow/global_place_finish.tcl).
foreach {pattern bit} {phy_tx_* 1 host_tx_ready 1 host_rx_* 2 s_axi_* 4} {
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]] } {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      if { ![is_sequential [[$inst getMaster] getName]] } {
        set name [$inst getName]
        set domain_mask($name) [expr { [info exists domain_mask($name)] ? $domain_mask($name) | $bit : $bit }]
        lappend queue [list $inst $bit]
      }
    }
  }
}

# LOGIC BY THE REGISTERS THAT IT FEEDS
# Each combinational cell takes the domains of every register that its
# output reaches without passing another register.
while { [llength $queue] } {
  set next {}
  foreach entry $queue {
    lassign $entry inst bit
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [[$iterm getMTerm] getName] in {CLK clk wclk rclk} } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { [is_sequential [[$source getMaster] getName]] } {
        continue
      }
      set name [$source getName]
      set old [expr { [info exists domain_mask($name)] ? $domain_mask($name) : 0 }]
      if { ($old & $bit) == 0 } {
        set domain_mask($name) [expr { $old | $bit }]
        lappend next [list $source $bit]
      }
    }
  }
  set queue $next
}

# FENCES
# The receive fence is the receive band, the cfg fence the register strip.
# Clock controllers and the cfg multiplexer stay free, since the
# tree stage places them.
set dbu [$block getDbUnitsPerMicron]
foreach {domain bit band} {rx 2 rx cfg 4 cfg_strip} {
  lassign $::floorplan::bands($band) x0 y0 x1 y1
  set region [odb::dbRegion_create $block fence_$domain]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region fence_$domain]
  set members 0
  set area 0.0
  foreach name [array names domain_mask] {
    if { $domain_mask($name) != $bit || [string match u_occ_* $name] || [string match u_cfg_clock_mux* $name] } {
      continue
    }
    set inst [$block findInst $name]
    $group addInst $inst
    incr members
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  set band_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  utl::info FLW 941 [format "Fence %s: %d cells, %.0f um2 in %.0f um2 of band (%.0f%%)" $domain $members $area \
    $band_area [expr { 100.0 * $area / $band_area }]]
}
