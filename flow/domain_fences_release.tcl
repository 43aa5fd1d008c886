# FENCES OFF AFTER GLOBAL PLACEMENT
# The cells keep the places that the fences gave them. Legalisation and the
# repair buffers of later stages are then free of the fences.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if { ![string match fence_* [$region getName]] } {
    continue
  }
  set name [$region getName]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 942 "$name released"
}
