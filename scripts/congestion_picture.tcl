set database $::env(CONGESTION_ODB)
set picture $::env(CONGESTION_PNG)
source flow/config.tcl
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$database holds no global routing data"
}

# SIGNAL LAYERS
lassign [split $signal_layers -] bottom top
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $bottom] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]} {
    lappend layers $layer
  }
}

# BOXES
# One box for each routing cell with its usage over capacity on all signal layers,
# then the macros and the keep-out
set boxes_file [file rootname $picture].boxes.txt
set boxes [open $boxes_file w]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set capacity 0
    set usage 0
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
    }
    if {$capacity <= 0} continue
    puts $boxes [format "cell %.3f %d %d %d %d" [expr {double($usage) / $capacity}] \
      [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x [expr {$i + 1}]] [lindex $grid_y [expr {$j + 1}]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes "macro 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "keepout 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $boxes "outline 0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $boxes

exec $::env(PYTHON_EXE) scripts/congestion_picture.py $boxes_file $picture
puts "CONGESTION picture $picture"
