# expect: in R180, not R0 or MY
read_db $::env(CHECK_ODB)
source flow/config.tcl

# The east queue macro of bank 3 turned half round in place
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $queue_pattern [$inst getName] -> bank half] && $bank == 3 && $half == 1} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_PREFIX).odb
