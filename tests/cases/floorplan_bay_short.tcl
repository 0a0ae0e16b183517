# expect: bay bank 5: bay holds
read_db $::env(CHECK_ODB)
source flow/config.tcl
set block [ord::get_db_block]

# The rows of bank 5's channel removed, leaving only the strip above its macros
foreach inst [$block getInsts] {
  if {[regexp $queue_pattern [$inst getName] -> bank half] && $bank == 5} {
    set box($half) [$inst getBBox]
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] >= [$box(0) xMax] && [$row_box xMax] <= [$box(1) xMin] &&
      [$row_box yMin] >= [$box(0) yMin] && [$row_box yMax] <= [$box(0) yMax]} {
    odb::dbRow_destroy $row
  }
}
write_db $::env(BAD_PREFIX).odb
