# expect: keep-out has no routing blockage on M9
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The power layer's blockage removed from the keep-out
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M9"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $::env(BAD_PREFIX).odb
