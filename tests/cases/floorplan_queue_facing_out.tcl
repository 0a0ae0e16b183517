# expect: bank 2: queue macros do not face their channel
read_db $::env(CHECK_ODB)
source flow/config.tcl

# The east queue macro of bank 2 mirrored, so its pins face away from the channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $queue_pattern [$inst getName] -> bank half] && $bank == 2 && $half == 1} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_PREFIX).odb
