set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/5_place.odb
set stage_corners {SS FF}
source [file join [file dirname [file normalize [info script]]] common.tcl]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers around them, which costs hold buffers on every SRAM input. Their clock
# pins are cut off here, before the timer sees the netlist, and joined to the register
# tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS [llength $macro_clock_pins] macro clock pins taken off the tree"

read_sdc $func_sdc
constrain_eco_margin

# CLOCK GATE CLONES
# A gate of many registers gets a tree of its own below it, so it is clocked that tree's
# delay ahead of its registers and its enable path loses as much. Each gate's registers
# are split into clusters of at most gate_cluster_size, and each cluster gets a clone of
# the stronger gate at its centre. The registers are sorted into columns by x, and each
# column into runs by y; the number of columns follows the registers' aspect, so that a
# gate whose registers lie along a row is cut across the row. A cluster whose bounding
# box is wider plus taller than gate_cluster_extent is split further: in R14 clusters
# strung along a lane FIFO entry gave 124 ps of clock slew at TT (review finding C3).
proc split_points {points groups} {
  set count [llength $points]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set columns [expr {max(1, min($groups, int(round(sqrt($groups * double($width) / $height)))))}]
  set per_group [expr {($count + $groups - 1) / $groups}]
  set points [lsort -integer -index 0 $points]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set clusters {}
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $points $start [expr {$start + $per_column - 1}]]]
    set column_groups [expr {([llength $column] + $per_group - 1) / $per_group}]
    set per_run [expr {([llength $column] + $column_groups - 1) / $column_groups}]
    for {set first 0} {$first < [llength $column]} {incr first $per_run} {
      lappend clusters [lrange $column $first [expr {$first + $per_run - 1}]]
    }
  }
  return $clusters
}

proc cluster_extent {cluster} {
  set xs [lsort -integer [lmap point $cluster {lindex $point 0}]]
  set ys [lsort -integer [lmap point $cluster {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc point_clusters {points size max_extent} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  for {set groups [expr {($count + $size - 1) / $size}]} {$groups <= $count} {incr groups} {
    set clusters [split_points $points $groups]
    set widest [tcl::mathfunc::max 0 {*}[lmap cluster $clusters {cluster_extent $cluster}]]
    if {$widest <= $max_extent} break
  }
  return $clusters
}

# Equal clusters. The points are halved across their longer side, the halves taking
# counts in proportion to the clusters that each must hold, until every cluster holds at
# most the size and lies within the extent. Unless the extent splits one further, a
# gate's clusters differ by at most one register, where runs cut by count could leave a
# last cluster of one or two registers beside full ones.
proc bisect_points {points groups max_extent} {
  set count [llength $points]
  if {$count <= 1 || ($groups <= 1 && [cluster_extent $points] <= $max_extent)} {
    return [list $points]
  }
  set groups [expr {max(2, $groups)}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {min($count - 1, max(1, int(round($count * double($low_groups) / $groups))))}]
  return [concat [bisect_points [lrange $points 0 $low_count-1] $low_groups $max_extent] \
    [bisect_points [lrange $points $low_count end] [expr {$groups - $low_groups}] $max_extent]]
}

proc style_clusters {points size max_extent} {
  global gate_clone_style
  if {$gate_clone_style eq "equal" && [llength $points]} {
    return [bisect_points $points [expr {([llength $points] + $size - 1) / $size}] $max_extent]
  }
  return [point_clusters $points $size $max_extent]
}

proc sink_clusters {sinks size max_extent} {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] -> x y
    lappend points [list $x $y $iterm]
  }
  return [style_clusters $points $size $max_extent]
}

# The first cluster keeps the gate itself. Each clone shares the gate's clock, enable and
# test enable, and is placed at its cluster's centre for the legalizer to settle.
set clone_master [[ord::get_db] findMaster $gate_clone_master]
set max_extent [expr {round($gate_cluster_extent * [$block getDbUnitsPerMicron])}]
set register_extent $max_extent
if {$gate_clone_style eq "equal"} {
  set register_extent [expr {round($gate_equal_cluster_extent * [$block getDbUnitsPerMicron])}]
} elseif {$gate_clone_style ne "extent"} {
  error "CTS unknown gate_clone_style $gate_clone_style"
}
set gate_nets {}
set cluster_shapes {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach cluster [sink_clusters $sinks $gate_cluster_size $register_extent] {
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    if {$index == 0} {
      set gate $inst
      set net $gated_net
      $gate swapMaster $clone_master
    } else {
      set gate [odb::dbInst_create $block $clone_master [$inst getName]_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $gate setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $gate setPlacementStatus PLACED
    lappend gate_nets [$net getName]
    lappend cluster_shapes [list [llength $cluster] [expr {[cluster_extent $cluster] / double([$block getDbUnitsPerMicron])}]]
    incr index
  }
}
global_connect
puts "CTS [llength $gate_nets] clock gates after cloning"
foreach {field label} {0 registers 1 extent_um} {
  set values [lsort -real [lmap shape $cluster_shapes {lindex $shape $field}]]
  set count [llength $values]
  puts [format "CTS clone %s: min %.1f median %.1f p90 %.1f max %.1f" $label [lindex $values 0] \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]]
}

# GATE CLOCK PINS
# Left on the clock nets, the gates become sinks of the builder's macro tree, which
# clocked them about 100 ps ahead of the free registers (R12). Their clock pins are cut
# off like the macros' and each gate joins the register tree after it is built.
set gate_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
  lappend gate_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "CTS [llength $gate_clock_pins] clock gate pins taken off the tree"

# TREE
# The builder sees the free registers alone. Dummy loads are left out: with two corners
# loaded the builder takes them from the fast corner's libraries, whose cells have no
# master in the database, and stops (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# LEAVES
# A leaf is a net of the built tree that drives registers, found from the clock's root
# net through tree buffers alone. Each leaf keeps its buffer and the net that feeds it.
proc clock_leaves {net_name} {
  global cts_buffer_pattern
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match $cts_buffer_pattern [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      set feed [[[$driver getInst] findITerm A] getNet]
      lappend leaves [list $driver $net $feed]
    }
  }
  return $leaves
}

# The leaves of a clock sorted by distance from a point, in um
proc nearest_leaves {leaves x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getAvgXY] -> leaf_x leaf_y
    lappend ranked [list [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}] {*}$leaf]
  }
  return [lsort -real -index 0 $ranked]
}

# CLOCK GATES ON THE TREE
# Gates are driven from new buffers beside the tree's own: each buffer belongs to the net
# above the feed of the gates' nearest leaf and stands at the depth of that feed's
# driver (it is fed through a gate feed, below). A gate then comes where a leaf buffer comes, and its registers see the gate's
# delay where free registers see the leaf buffer's. The gates of one feed are shared among
# buffers of at most gates_per_buffer gates each, in clusters like the registers' with
# the same extent. Sorted by x alone, one buffer's gates in R19 spanned 51 um in y, and
# its net gave 174.7 ps of slew at TT and clocked a lane FIFO entry 100 ps after the
# register median.
set gate_groups [dict create]
foreach pin $gate_clock_pins {
  lassign $pin iterm old_net
  if {![info exists leaves($old_net)]} {
    set leaves($old_net) [clock_leaves $old_net]
  }
  lassign [$iterm getAvgXY] -> x y
  set nearest [lindex [nearest_leaves $leaves($old_net) $x $y] 0]
  if {$nearest eq ""} {
    error "CTS no register on $old_net for [[$iterm getInst] getName]"
  }
  set feed [lindex $nearest 3]
  dict lappend gate_groups [$feed getName] [list $x $y $iterm]
}
set gate_buffer_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set gate_buffers 0
set gate_buffers_at [dict create]
dict for {feed_name gates} $gate_groups {
  set feed [$block findNet $feed_name]
  set feed_driver [$feed getFirstOutput]
  set source [expr {$feed_driver eq "NULL" ? $feed : [[[$feed_driver getInst] findITerm A] getNet]}]
  foreach chunk [style_clusters $gates $gates_per_buffer $max_extent] {
    set sum_x 0
    set sum_y 0
    foreach gate $chunk {
      incr sum_x [lindex $gate 0]
      incr sum_y [lindex $gate 1]
    }
    set buffer [odb::dbInst_create $block $gate_buffer_master clkbuf_gate_$gate_buffers]
    set net [odb::dbNet_create $block clknet_gate_$gate_buffers]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach gate $chunk {
      [lindex $gate 2] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
    dict lappend gate_buffers_at [$source getName] [list {*}[$buffer getLocation] $buffer]
    incr gate_buffers
  }
}

# GATE FEEDS
# In R14 the 288 gate buffers hung on only 30 of the builder's nets, up to 19 on one and
# about 40 um from its driver, a BUFx12 that the builder had sized for two buffers beside
# it: 167 ps of slew at their inputs and the gated registers clocked up to 120 ps after
# the free ones (review finding C1). Each group of at most gate_buffers_per_feed gate
# buffers now gets a feed buffer of its own, hung on the net above that driver and placed
# beside the driver, so the driver's net keeps the builder's load and the gates stay at
# the depth of the leaf buffers: feed, gate buffer, gate against the builder's driver,
# feed driver and leaf buffer. Where the driver is the clock port, the buffers stay on it.
set gate_feeds 0
set feeds_at [dict create]
dict for {source_name buffers} $gate_buffers_at {
  set source [$block findNet $source_name]
  set driver [$source getFirstOutput]
  set parent "NULL"
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  if {$parent eq "NULL"} {
    foreach item $buffers {
      [[lindex $item 2] findITerm A] connect $source
    }
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach chunk [style_clusters $buffers $gate_buffers_per_feed $max_extent] {
    set feed [odb::dbInst_create $block $gate_buffer_master clkbuf_gate_feed_$gate_feeds]
    set feed_net [odb::dbNet_create $block clknet_gate_feed_$gate_feeds]
    $feed_net setSigType CLOCK
    if {$gate_clone_style eq "equal"} {
      dict lappend feeds_at [$parent getName] [list $driver_x $driver_y $feed]
    } else {
      [$feed findITerm A] connect $parent
    }
    [$feed findITerm Y] connect $feed_net
    foreach item $chunk {
      [[lindex $item 2] findITerm A] connect $feed_net
    }
    $feed setLocation $driver_x $driver_y
    $feed setPlacementStatus PLACED
    incr gate_feeds
  }
}

# FEED LEVELS
# With equal clones a builder's net takes at most gate_feeds_per_net gate feeds. More
# are shared among splitters, each placed beside the net's driver and hung on the net
# above it, so a feed keeps its depth under the splitter as under the driver. The same
# rule then applies to the splitters one level up, towards the root. R27's 2,394 feeds on
# 31 nets read up to 1,072 ps of slew at SS without it.
set gate_splitters 0
if {$gate_clone_style eq "equal"} {
  set pending $feeds_at
  while {[dict size $pending]} {
    set next [dict create]
    dict for {net_name items} $pending {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      set above "NULL"
      if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set above [[[$driver getInst] findITerm A] getNet]
      }
      if {[llength $items] <= $gate_feeds_per_net || $above eq "NULL"} {
        foreach item $items {
          [[lindex $item 2] findITerm A] connect $net
        }
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set groups [expr {([llength $items] + $gate_feeds_per_net - 1) / $gate_feeds_per_net}]
      foreach chunk [bisect_points $items $groups 1000000000] {
        set splitter [odb::dbInst_create $block $gate_buffer_master clkbuf_gate_split_$gate_splitters]
        set splitter_net [odb::dbNet_create $block clknet_gate_split_$gate_splitters]
        $splitter_net setSigType CLOCK
        [$splitter findITerm Y] connect $splitter_net
        foreach item $chunk {
          [[lindex $item 2] findITerm A] connect $splitter_net
        }
        $splitter setLocation $x $y
        $splitter setPlacementStatus PLACED
        dict lappend next [$above getName] [list $x $y $splitter]
        incr gate_splitters
      }
    }
    set pending $next
  }
  puts "CTS gate feeds on [dict size $feeds_at] nets, $gate_splitters splitters above them"
}
global_connect
puts "CTS [llength $gate_clock_pins] clock gates on $gate_buffers gate buffers below [dict size $gate_groups] feed nets, \
  $gate_feeds gate feeds on [dict size $gate_buffers_at] nets above them"

# MACRO CLOCK PINS ON THE TREE
# Each SRAM clock pin gets a buffer of its own at the pin, hung like the gate buffers on
# the net above the feed of its nearest leaf. The SRAM is then clocked about a leaf
# buffer's delay ahead of the registers around it, which eases the hold of its inputs
# (about 50 ps each) and gives its read data the time.
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach pin $macro_clock_pins {
  lassign $pin iterm old_net
  if {![info exists leaves($old_net)]} {
    set leaves($old_net) [clock_leaves $old_net]
  }
  lassign [$iterm getAvgXY] -> x y
  set best [lindex [nearest_leaves $leaves($old_net) $x $y] 0]
  if {$best eq ""} {
    error "CTS no register on $old_net for [[$iterm getInst] getName]"
  }
  lassign $best distance driver leaf_net feed
  set feed_driver [$feed getFirstOutput]
  set source [expr {$feed_driver eq "NULL" ? $feed : [[[$feed_driver getInst] findITerm A] getNet]}]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  connect_pin [$source getName] $pin_name
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_macro_$macro_buffers -net_name clknet_macro_$macro_buffers
  puts [format "CTS %s on a buffer of its own fed from %s, %.1f um from the nearest leaf buffer" \
    $pin_name [$source getName] $distance]
  incr macro_buffers
}
detailed_placement

# TIMING WITH THE TREE
# The port budgets now count from the registers' mean clock arrival, so the constraints
# are read again once the clocks propagate.
estimate_parasitics -placement
set ::clock_tree_built 1
source $func_sdc
constrain_eco_margin

# CLOCK PORTS
# The constraints drive each input port from BUFx4, and the core_clk port net runs to the
# root buffer near the die's centre: 81 ps of slew at the root's input at TT (trial CTS on
# R15's placement). Each clock port gets a buffer of the tree's kind at the port.
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ?
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$bpin getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins $loads] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}
detailed_placement
estimate_parasitics -placement

# CLONE SIZES
# Each equal clone is timed with every master of gate_clone_masters in turn, all clones
# at once, and keeps the one whose own delay (gate and output wire, placement parasitics
# at SS) brings its latest register nearest the free registers' median. Only a master
# within tree_slew_limit at every register is taken. The clone's clock pin is read with
# the default master, because the strong masters' larger clock pins slow the gate buffers
# while all clones carry them.
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

if {$gate_clone_style eq "equal"} {
  set clones {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [pin_of $iterm]
      }
    }
    set clock_pin [pin_of [$inst findITerm CLK]]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    lappend clones [list $inst $clock_pin $loads $clock]
  }
  set targets [dict create]
  foreach line [clock_arrival_summary] {
    if {[regexp {clock_arrival (\S+) free sinks [0-9]+ min_ps \S+ median_ps (\S+)} $line -> clock median]} {
      dict set targets $clock $median
    }
  }

  set masters [concat [list $gate_clone_master] [lsearch -all -inline -not -exact $gate_clone_masters $gate_clone_master]]
  set own [dict create]
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "CTS no master $master_name"
    }
    foreach clone $clones {
      [lindex $clone 0] swapMaster $master
    }
    estimate_parasitics -placement
    foreach clone $clones {
      lassign $clone inst clock_pin loads clock
      set start [get_property $clock_pin arrival_max_rise]
      set latest -1e9
      set slew 0.0
      foreach pin $loads {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        foreach property {slew_max_rise slew_max_fall} {
          set slew [expr {max($slew, [get_property $pin $property])}]
        }
      }
      if {$master_name eq $gate_clone_master} {
        dict set own [$inst getName] start $start
      }
      dict set own [$inst getName] $master_name [list [expr {$latest - $start}] $slew]
    }
  }

  set chosen [dict create]
  set errors {}
  foreach clone $clones {
    set name [[lindex $clone 0] getName]
    set start [dict get $own $name start]
    set clock [lindex $clone 3]
    if {![dict exists $targets $clock]} {
      error "CTS no free register arrival for $clock at $name"
    }
    set target [dict get $targets $clock]
    set best ""
    set best_error 1e9
    set best_slew 1e9
    foreach master_name $masters {
      lassign [dict get $own $name $master_name] delay slew
      set error [expr {abs($start + $delay - $target)}]
      if {$slew > $tree_slew_limit} {
        if {$best eq "" || ($best_slew > $tree_slew_limit && $slew < $best_slew)} {
          lassign [list $master_name $error $slew] best best_error best_slew
        }
        continue
      }
      if {$best_slew > $tree_slew_limit || $error < $best_error - 1.0} {
        lassign [list $master_name $error $slew] best best_error best_slew
      }
    }
    [lindex $clone 0] swapMaster [[ord::get_db] findMaster $best]
    dict incr chosen $best
    lappend errors $best_error
  }
  estimate_parasitics -placement
  set errors [lsort -real $errors]
  puts [format "CTS clone masters for the free registers' medians (%s): %s, error median %.1f max %.1f ps" $targets \
    $chosen [lindex $errors [expr {[llength $errors] / 2}]] [lindex $errors end]]
}

# SLOW TREE NETS
# The builder left a few of its own nets with up to 23 leaf buffers and over 100 ps of
# slew at TT, and the SRAM buffers add long wires to others. A tree buffer whose loads see
# more than tree_slew_limit at SS is swapped for the root's stronger buffer. One that is
# already the stronger buffer gets a twin on the same input, placed beside it, which takes
# the half of its loads farther along the net's longer side. Placed among those loads,
# the twins stretched the nets above them to 112 ps (trial CTS on R15's placement).
proc clock_tree_drivers {} {
  global clock_ports
  set block [ord::get_db_block]
  set nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]
  set drivers {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend drivers [list [$driver getInst] $net]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $drivers
}

set strong_master [[ord::get_db] findMaster $cts_root_buffer]
set upsized {}
set twinned {}
foreach pass {swap twin} {
  foreach entry [clock_tree_drivers] {
    lassign $entry inst net
    set master [[$inst getMaster] getName]
    if {$pass eq "swap" && $master ne [lindex $cts_buffers 0]} continue
    if {$pass eq "twin" && $master ne $cts_root_buffer} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
      lassign [$iterm getAvgXY] -> x y
      lappend loads [list $x $y $iterm]
    }
    if {$worst <= $tree_slew_limit} continue
    if {$pass eq "swap"} {
      lappend upsized [list [$inst getName] [format %.1f $worst]]
      $inst swapMaster $strong_master
      continue
    }
    if {[llength $loads] < 2} continue
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set side [lindex [$inst getLocation] $axis]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    set low_centre [expr {[tcl::mathop::+ 0 {*}[lmap load $low {lindex $load $axis}]] / [llength $low]}]
    set high_centre [expr {[tcl::mathop::+ 0 {*}[lmap load $high {lindex $load $axis}]] / [llength $high]}]
    set far [expr {abs($high_centre - $side) > abs($low_centre - $side) ? $high : $low}]
    set twin [odb::dbInst_create $block $strong_master [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach load $far {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    lappend twinned [list [$inst getName] [format %.1f $worst] [llength $far]]
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "CTS [llength $upsized] tree buffers swapped for $cts_root_buffer: $upsized"
puts "CTS [llength $twinned] tree buffers twinned: $twinned"

# RESET RELEASE IN SHIFT
# With scan_mode high the tester's reset edge, timed at the registers' mean clock
# arrival, reaches the synchronizers' asynchronous clears through the port buffer alone,
# and their removal check missed by up to 40 ps at FF (R17). A chain of buffers in front
# of the clear pins delays the release. The functional bound on the reset path is one
# period, so the chain costs nothing there.
foreach domain {core reg} {
  set pins [get_pins u_${domain}_reset.u_stage_*/RESETN]
  if {[llength $pins] != 2} {
    error "CTS [llength $pins] asynchronous clear pins found in u_${domain}_reset, 2 expected"
  }
  for {set index 0} {$index < $reset_delay_count} {incr index} {
    insert_buffer -buffer_cell $reset_delay_buffer -load_pins $pins \
      -buffer_name reset_delay_${domain}_$index -net_name reset_delay_${domain}_$index
  }
}

# SCAN ORDER BY CLOCK LEAF
# Placement stitched the chains by position alone. R26's global route then added 2,486
# hold buffers, and R20's hold repair stalled on lane FIFO scan inputs.
source flow/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement
source $func_sdc
constrain_eco_margin

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set arrivals [clock_arrival_summary]
puts "CTS clock arrivals:\n[join $arrivals \n]"

# REPAIR
# The clones joined their gates' enable and test enable nets, which need buffering again
repair_design_all
set before [timing_summary]
puts "CTS before timing repair:\n[join $before \n]"
set last_gasp [expr {$setup_last_gasp ? {} : {-skip_last_gasp}}]
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
  {*}$last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
write_db $build_dir/6_1_cts.odb
stage_done cts $start_ms

# REPORTS
estimate_parasitics -placement
set report_file $build_dir/6_1_cts.timing.rpt
report_clock_skew -setup -digits 1 > $report_file
report_clock_skew -hold -digits 1 >> $report_file
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
}
write_summary 6_1_cts $start_ms [concat $arrivals [list "before_repair:"] $before [list "after_repair:"] [timing_summary] \
  [clock_arrival_summary] [design_summary]]
