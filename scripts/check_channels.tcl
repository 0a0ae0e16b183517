set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHANNEL_ODB)] ? $::env(CHANNEL_ODB) : "$build_dir/6_2_groute.odb"}]
source flow/config.tcl
source flow/back_config.tcl

set usage_limit 0.90
set share_limit 0.01

puts "CHANNEL database $database"
if {![file exists $database]} {
  puts "CHANNEL FAIL  $database does not exist, so no channel was measured"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
if {$grid eq "NULL"} {
  puts "CHANNEL FAIL  $database holds no global routing data (no routing cell grid)"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# LAYERS
lassign [split $signal_layers -] bottom top
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $bottom] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]} {
    lappend layers $layer
  }
}

# CHANNELS
# A channel is the gap between two macros that face each other across it with no
# third macro in between, west to east or south to north: the bank channels, the lane
# column between the bank columns, the band between the adjacency and the banks, the
# expander channel, and the gaps between stacked macros. A gap narrower than one
# routing cell holds no cell of its own and is left out.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set cell_width [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set cell_height [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [regsub {\.u_macro$} [plain_name $inst] {}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocked {macros x1 y1 x2 y2 skip} {
  foreach macro $macros {
    lassign $macro name mx1 my1 mx2 my2
    if {$name in $skip} continue
    if {$mx1 < $x2 && $mx2 > $x1 && $my1 < $y2 && $my2 > $y1} {
      return 1
    }
  }
  return 0
}

set channels {}
foreach first $macros {
  lassign $first name_a ax1 ay1 ax2 ay2
  foreach second $macros {
    lassign $second name_b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && min($ay2, $by2) > max($ay1, $by1)} {
      set box [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
    } elseif {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
      set box [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
    } else {
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 < $cell_width || $y2 - $y1 < $cell_height} continue
    if {![blocked $macros {*}$box [list $name_a $name_b]]} {
      lappend channels [list "$name_a | $name_b" {*}$box]
    }
  }
}

# ROUTING CELLS
# A routing cell belongs to a channel, or lies over a macro, when its centre does.
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc index_range {edges low high} {
  set first -1
  set last -2
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set centre [expr {([lindex $edges $i] + [lindex $edges $i+1]) / 2.0}]
    if {$centre > $low && $centre < $high} {
      if {$first < 0} {
        set first $i
      }
      set last $i
    }
  }
  return [list $first $last]
}

set channel_cells [dict create]
set channel_of [dict create]
foreach channel $channels {
  lassign $channel name x1 y1 x2 y2
  lassign [index_range $grid_x $x1 $x2] i1 i2
  lassign [index_range $grid_y $y1 $y2] j1 j2
  for {set i $i1} {$i >= 0 && $i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} {
      dict set channel_cells "$i $j" 1
      dict lappend channel_of $name "$i $j"
    }
  }
}
set macro_cells [dict create]
foreach macro $macros {
  lassign $macro name x1 y1 x2 y2
  lassign [index_range $grid_x $x1 $x2] i1 i2
  lassign [index_range $grid_y $y1 $y2] j1 j2
  for {set i $i1} {$i >= 0 && $i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} {
      dict set macro_cells "$i $j" 1
    }
  }
}
if {[dict size $channel_cells] == 0} {
  puts "CHANNEL FAIL  no routing cell lies in a channel between macros"
  exit 1
}

# USAGE
# The router records per routing cell and layer its usage and the capacity that the
# flow's reserve (layer_adjustments in flow/config.tcl) leaves. The limit is judged
# against that capacity: it is never more than the tracks, so a cell over 90% of its
# tracks is always over 90% of its capacity too. Once the router keeps to a reserve of
# 10% or more, usage can pass 90% of the tracks only by overflow, which would make a
# judgement against the tracks alone empty. The tracks are still reported, taken as the
# capacity over (1 - reserve), which never counts more tracks than the layer has because
# the router rounds the reserved capacity down.
set reserve [dict create]
if {[info exists layer_adjustments]} {
  set reserve $layer_adjustments
}
proc tracks {layer capacity} {
  global reserve
  set name [$layer getName]
  return [expr {[dict exists $reserve $name] ? $capacity / (1.0 - [dict get $reserve $name]) : double($capacity)}]
}

# Counts per layer, and for all layers of a cell together under the key total
set rows [concat [lmap layer $layers {$layer getName}] total]
foreach row $rows {
  dict set counted $row 0
  dict set over_capacity $row 0
  dict set over_tracks $row 0
}
set over_cells [dict create]
set total_capacity 0
set total_tracks 0.0
set total_usage 0
set worst {}
foreach cell [dict keys $channel_cells] {
  lassign $cell i j
  set cell_capacity 0
  set cell_tracks 0.0
  set cell_usage 0
  foreach layer $layers {
    set name [$layer getName]
    set capacity [$grid getCapacity $layer $i $j]
    set layer_tracks [tracks $layer $capacity]
    set usage [$grid getUsage $layer $i $j]
    set cell_capacity [expr {$cell_capacity + $capacity}]
    set cell_tracks [expr {$cell_tracks + $layer_tracks}]
    set cell_usage [expr {$cell_usage + $usage}]
    if {$capacity == 0} continue
    dict incr counted $name
    if {$usage > $usage_limit * $capacity} {
      dict incr over_capacity $name
    }
    if {$usage > $usage_limit * $layer_tracks} {
      dict incr over_tracks $name
    }
  }
  set total_capacity [expr {$total_capacity + $cell_capacity}]
  set total_tracks [expr {$total_tracks + $cell_tracks}]
  set total_usage [expr {$total_usage + $cell_usage}]
  if {$cell_capacity == 0} continue
  dict incr counted total
  lappend worst [list [expr {double($cell_usage) / $cell_capacity}] $i $j]
  if {$cell_usage > $usage_limit * $cell_capacity} {
    dict incr over_capacity total
    dict set over_cells $cell 1
  }
  if {$cell_usage > $usage_limit * $cell_tracks} {
    dict incr over_tracks total
  }
}
if {$total_capacity == 0 || $total_usage == 0} {
  puts "CHANNEL FAIL  $database records no routing usage in the channels: it has not been globally routed"
  exit 1
}

# REPORT
proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

set cell_count [dict size $channel_cells]
puts [format "CHANNEL %d channels between %d macros, %d routing cells of %.3f x %.3f um" [llength $channels] \
  [llength $macros] $cell_count [microns $cell_width] [microns $cell_height]]
puts "CHANNEL reserve on the layers: [expr {[dict size $reserve] ? $reserve : "none"}]"
puts [format "CHANNEL %-6s %8s %18s %18s" layer cells "> 90% of capacity" "> 90% of tracks"]
foreach row $rows {
  set cells [dict get $counted $row]
  puts [format "CHANNEL %-6s %8d %9d %7.2f%% %9d %7.2f%%" $row $cells \
    [dict get $over_capacity $row] [percent [dict get $over_capacity $row] $cells] \
    [dict get $over_tracks $row] [percent [dict get $over_tracks $row] $cells]]
}
puts [format "CHANNEL mean usage %.1f%% of the capacity, %.1f%% of the tracks; total counts all layers of a cell together" \
  [percent $total_usage $total_capacity] [percent $total_usage $total_tracks]]
set share [expr {double([dict get $over_capacity total]) / [dict get $counted total]}]

foreach channel $channels {
  lassign $channel name x1 y1 x2 y2
  if {![dict exists $channel_of $name]} continue
  set cells [dict get $channel_of $name]
  set count 0
  foreach cell $cells {
    if {[dict exists $over_cells $cell]} {
      incr count
    }
  }
  puts [format "CHANNEL   %6.1f x %5.1f um at (%6.1f, %6.1f) %6d cells %5d > 90%%  %s" [microns [expr {$x2 - $x1}]] \
    [microns [expr {$y2 - $y1}]] [microns $x1] [microns $y1] [llength $cells] $count $name]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
  lassign $entry ratio i j
  puts [format "CHANNEL   fullest cell at (%.2f, %.2f) um: %.0f%% of its capacity" [microns [lindex $grid_x $i]] \
    [microns [lindex $grid_y $j]] [expr {100 * $ratio}]]
}

# M6 OVER THE MACROS
# M6 is the only east-west layer that crosses a macro, so it is reported on its own
set m6 [$tech findLayer M6]
set m6_capacity 0
set m6_tracks 0.0
set m6_usage 0
set m6_over 0
set m6_cells 0
foreach cell [dict keys $macro_cells] {
  lassign $cell i j
  set capacity [$grid getCapacity $m6 $i $j]
  set usage [$grid getUsage $m6 $i $j]
  if {$capacity == 0} continue
  incr m6_cells
  set m6_capacity [expr {$m6_capacity + $capacity}]
  set m6_tracks [expr {$m6_tracks + [tracks $m6 $capacity]}]
  set m6_usage [expr {$m6_usage + $usage}]
  if {$usage > $usage_limit * $capacity} {
    incr m6_over
  }
}
puts [format "CHANNEL M6 over the macros: %d cells, mean usage %.1f%% of the capacity (%.1f%% of the tracks), %d cells (%.2f%%) above 90%% of the capacity" \
  $m6_cells [percent $m6_usage $m6_capacity] [percent $m6_usage $m6_tracks] $m6_over [percent $m6_over $m6_cells]]

if {$share > $share_limit} {
  puts [format "CHANNEL FAIL  %.2f%% of the routing cells in macro channels are above 90%% of their capacity, limit %.0f%%" \
    [expr {100 * $share}] [expr {100 * $share_limit}]]
  exit 1
}
puts [format "CHANNEL PASS  %.2f%% of the routing cells in macro channels are above 90%% of their capacity, limit %.0f%%" \
  [expr {100 * $share}] [expr {100 * $share_limit}]]
