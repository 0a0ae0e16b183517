# expect: in its bay, under 90%
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every fifth cell of bank 6 moved into the transport band
set index 0
foreach inst [$block getInsts] {
  if {![regexp {^g_bank\\?\[6\\?\]\.} [$inst getName]] || [[$inst getMaster] isBlock]} continue
  if {[incr index] % 5 == 0} {
    $inst setLocation [expr {round(85.0 * $dbu)}] [expr {round(150.0 * $dbu)}]
  }
}
write_db $::env(BAD_PREFIX).odb
