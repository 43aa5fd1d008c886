# SCAN FLOPS
# Every plain flop becomes the SDFH of its drive, with the same name, clock,
# data and output. SE takes scan_en. SI stays open until the chains are
# stitched after global placement. The clock controllers' own flops and the
# first two stages of each reset synchronizer stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 921 "No net scan_en to drive the scan enables"
}

set excluded_patterns {u_occ_tx.* u_occ_rx.* u_reset_*.u_sync*}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded_patterns {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if { $scan_master == "NULL" } {
    utl::error FLW 922 "No scan flop SDFHx${drive}_ASAP7_75t_${flavour} for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 923 "Scan flops: $swapped swapped, $kept left as plain flops"
