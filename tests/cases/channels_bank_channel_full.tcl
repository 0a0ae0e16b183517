# expect: of the routing cells in macro channels are above 90% of their capacity, limit 1%
read_db $::env(CHECK_ODB)
source flow/config.tcl
set block [ord::get_db_block]
set grid [$block getGCellGrid]

# Every routing cell between the queue macros of bank 3 used to capacity on all layers
foreach inst [$block getInsts] {
  if {[regexp $queue_pattern [$inst getName] -> bank half] && $bank == 3} {
    set box($half) [$inst getBBox]
  }
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    if {[lindex $grid_x $i] < [$box(0) xMax] || [lindex $grid_x $i] >= [$box(1) xMin]} continue
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      if {[lindex $grid_y $j] < [$box(0) yMin] || [lindex $grid_y $j] >= [$box(0) yMax]} continue
      $grid setUsage $layer $i $j [$grid getCapacity $layer $i $j]
    }
  }
}
write_db $::env(BAD_PREFIX).odb
