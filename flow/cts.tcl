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

# CLOCK GATE CLONES
# A gate of many registers gets a tree of its own below it, so it is clocked that tree's
# delay ahead of its registers and its enable path loses as much. Each gate's registers
# are split into clusters of at most gate_cluster_size, and each cluster gets a clone of
# the stronger gate at its centre. The registers are sorted into columns by x, and each
# column into runs by y.
proc sink_clusters {sinks size} {
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] -> x y
    lappend points [list $x $y $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set clusters {}
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $points $start [expr {$start + $per_column - 1}]]]
    set column_groups [expr {([llength $column] + $size - 1) / $size}]
    set per_group [expr {([llength $column] + $column_groups - 1) / $column_groups}]
    for {set first 0} {$first < [llength $column]} {incr first $per_group} {
      lappend clusters [lrange $column $first [expr {$first + $per_group - 1}]]
    }
  }
  return $clusters
}

# The first cluster keeps the gate itself. Each clone shares the gate's clock, enable and
# test enable, and is placed at its cluster's centre for the legalizer to settle.
set clone_master [[ord::get_db] findMaster $gate_clone_master]
set gate_nets {}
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
  foreach cluster [sink_clusters $sinks $gate_cluster_size] {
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
    incr index
  }
}
global_connect
puts "CTS [llength $gate_nets] clock gates after cloning"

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
# Gates are driven from new buffers beside the tree's own: each buffer hangs on the net
# above the feed of the gates' nearest leaf, so it stands at the depth of that feed's
# driver. A gate then comes where a leaf buffer comes, and its registers see the gate's
# delay where free registers see the leaf buffer's. The gates of one feed are sorted by
# x and shared among buffers of at most gates_per_buffer gates each.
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
dict for {feed_name gates} $gate_groups {
  set feed [$block findNet $feed_name]
  set feed_driver [$feed getFirstOutput]
  set source [expr {$feed_driver eq "NULL" ? $feed : [[[$feed_driver getInst] findITerm A] getNet]}]
  set gates [lsort -integer -index 0 $gates]
  for {set first 0} {$first < [llength $gates]} {incr first $gates_per_buffer} {
    set chunk [lrange $gates $first [expr {$first + $gates_per_buffer - 1}]]
    set sum_x 0
    set sum_y 0
    foreach gate $chunk {
      incr sum_x [lindex $gate 0]
      incr sum_y [lindex $gate 1]
    }
    set buffer [odb::dbInst_create $block $gate_buffer_master clkbuf_gate_$gate_buffers]
    set net [odb::dbNet_create $block clknet_gate_$gate_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach gate $chunk {
      [lindex $gate 2] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
    incr gate_buffers
  }
}
global_connect
puts "CTS [llength $gate_clock_pins] clock gates on $gate_buffers gate buffers below [dict size $gate_groups] feed nets"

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
