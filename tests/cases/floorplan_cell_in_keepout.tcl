# expect: keep-out is not empty
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# One placed cell moved into the middle of the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    break
  }
}
write_db $::env(BAD_PREFIX).odb
