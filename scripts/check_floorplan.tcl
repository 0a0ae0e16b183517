set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/5_1_gplace.odb"}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
source flow/config.tcl
read_db $database

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc pass {message} {
  puts "CHECK ok    $message"
}

proc fail {message} {
  global failures
  puts "CHECK FAIL  $message"
  incr failures
}

# A miss listed in signoff/pending under floorplan-ITEM, the project's key for this
# check's item, is reported as open and does not fail the check
set pending_items {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] \n] {
    if {[regexp {^floorplan-(\S+)\s} $line -> item]} {
      lappend pending_items $item
    }
  }
  close $pending_file
}

proc fail_unless_pending {item message} {
  global pending_items
  if {$item in $pending_items} {
    puts "CHECK open  $message (listed in signoff/pending as floorplan-$item)"
  } else {
    fail $message
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

puts "CHECK database $database"
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $aspect_ratio) <= $aspect_tolerance} {
  pass [format "aspect ratio %.3f (%.3f x %.3f um)" $aspect $die_width $die_height]
} else {
  fail [format "aspect ratio %.3f is outside %.1f +- %.1f" $aspect $aspect_ratio $aspect_tolerance]
}

# KEEP-OUT
# A placement blockage that reaches the north and east die edges
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "keep-out: no placement blockage in the north-east corner"
  set keepout_box [list [$die xMax] [$die yMax] [$die xMax] [$die yMax]]
} else {
  set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
  set share [expr {double([$keepout getDX]) * [$keepout getDY] / ([$die dx] * double([$die dy]))}]
  if {abs($share - $keepout_fraction) <= 0.02} {
    pass [format "keep-out %.3f x %.3f um in the north-east, %.1f%% of the outline" \
      [microns [$keepout getDX]] [microns [$keepout getDY]] [expr {100 * $share}]]
  } else {
    fail [format "keep-out takes %.1f%% of the outline, not about %.0f%%" [expr {100 * $share}] [expr {100 * $keepout_fraction}]]
  }

  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout_box 0] && [$box yMin] <= [lindex $keepout_box 1] &&
        [$box xMax] >= [lindex $keepout_box 2] && [$box yMax] >= [lindex $keepout_box 3]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $covered} {
      lappend missing [$layer getName]
    }
  }
  if {[llength $missing] == 0} {
    pass "keep-out blocks every routing and cut layer"
  } else {
    fail "keep-out has no routing blockage on [join $missing {, }]"
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[overlaps [$inst getBBox] {*}$keepout_box]} {
      lappend intruders [plain_name $inst]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box {*}$keepout_box]} {
          lappend intruders "pin [plain_name $bterm]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape {*}$keepout_box]} {
          lappend intruders "supply wire of [plain_name $net]"
          break
        }
      }
    }
  }
  if {[llength $intruders] == 0} {
    pass "keep-out holds no cell, pin or supply wire"
  } else {
    fail "keep-out is not empty: [join [lrange [lsort -unique $intruders] 0 9] {, }][expr {[llength $intruders] > 10 ? " and more" : ""}]"
  }
}

# UTILIZATION
# Starting utilization: the cells of the scan checkpoint, the netlist that enters
# placement, and the macros over the core outside the keep-out. Taps are physical
# only, and the ties that hold each scan input until stitching are left out.
proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [$master getName]] || [string match scan_tie_* [$inst getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}

set start_database [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "$build_dir/3_scan.odb"}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cut_x1 [expr {max([lindex $keepout_box 0], [$core xMin])}]
set cut_y1 [expr {max([lindex $keepout_box 1], [$core yMin])}]
set cut_x2 [expr {min([lindex $keepout_box 2], [$core xMax])}]
set cut_y2 [expr {min([lindex $keepout_box 3], [$core yMax])}]
set free_area [expr {$core_area - max(0, $cut_x2 - $cut_x1) * max(0, $cut_y2 - $cut_y1) / double($dbu * $dbu)}]
if {![file exists $start_database]} {
  fail "utilization: the scan checkpoint $start_database does not exist"
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_database
  set start_block [[$start_db getChip] getBlock]
  if {[[$start_block getCoreArea] dx] != [$core dx] || [[$start_block getCoreArea] dy] != [$core dy]} {
    fail "utilization: $start_database has another core than $database"
  }
  set utilization [expr {[cell_area $start_block] / $free_area}]
  set placed_utilization [expr {[cell_area $block] / $free_area}]
  set message [format "starting utilization (cells + macros) / (core - keep-out) = %.1f / %.1f = %.2f%% (%.2f%% once placed)" \
    [cell_area $start_block] $free_area [expr {100 * $utilization}] [expr {100 * $placed_utilization}]]
  if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    pass $message
  } else {
    fail_unless_pending utilization "$message, outside [expr {100 * $target_utilization}]% +- [expr {100 * $utilization_tolerance}]"
  }
  odb::dbDatabase_destroy $start_db
}

# PINS
# Supply pins of the grid are left out; every signal pin must match one edge rule.
set pin_rules [list \
  west $pins_west \
  east $pins_east \
  south [concat $pins_south_register $pins_south_core]]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  foreach {rule patterns} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $rule
      }
    }
  }
  if {$edge eq ""} {
    lappend wrong "$name (no edge planned)"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend wrong "$name (not placed)"
    continue
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    set on_edge [switch $edge {
      west {expr {[$box xMin] == [$die xMin]}}
      east {expr {[$box xMax] == [$die xMax] && [$box yMax] <= [lindex $keepout_box 1]}}
      south {expr {[$box yMin] == [$die yMin]}}
    }]
    if {!$on_edge} {
      lappend wrong "$name (not on the $edge edge[expr {$edge eq "east" ? " south of the keep-out" : ""}])"
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
      lappend wrong "$name (on [$layer getName], above M7)"
    }
  }
  incr count
}
if {[llength $wrong] == 0} {
  pass "$count signal pins on their edges: in_* west, out_* east under the keep-out, the rest south"
} else {
  fail "pin [join [lrange $wrong 0 9] {; pin }][expr {[llength $wrong] > 10 ? " and [expr {[llength $wrong] - 10}] more" : ""}]"
}

# MACROS
# The pin side follows from where the master's signal pins lie and the orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west [expr {$sum / $count < [$master getWidth] / 2.0}]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {!$west}]
  }
  return [expr {$west ? "west" : "east"}]
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set clearance [expr {round($macro_edge_clearance * $dbu)}]
set tolerance [expr {round($flush_tolerance * $dbu)}]
set macro_faults {}
set adjacency [dict create]
set queue [dict create]
set table ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_faults "$name in [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend macro_faults "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the placement grid"
  }
  foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$distance < 0 || ($distance >= $tolerance && $distance < $clearance)} {
      lappend macro_faults [format "%s stands %.3f um from the %s core edge: neither flush nor %.0f um clear" \
        $name [microns $distance] $edge $macro_edge_clearance]
    }
  }
  if {[regexp $adjacency_pattern $name -> index]} {
    dict set adjacency $index $inst
  } elseif {[regexp $queue_pattern $name -> bank half]} {
    dict set queue $bank $half $inst
  } elseif {[regexp $table_pattern $name]} {
    set table $inst
  } else {
    lappend macro_faults "$name is no macro of the plan"
  }
}

# Adjacency: columns of two, the west one facing east across the expander channel
if {[dict size $adjacency] != 4} {
  lappend macro_faults "[dict size $adjacency] adjacency macros found, 4 expected"
} else {
  foreach {west east} {0 2 1 3} {
    set west_inst [dict get $adjacency $west]
    set east_inst [dict get $adjacency $east]
    set gap [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]
    if {[pin_side $west_inst] ne "east" || [pin_side $east_inst] ne "west" || $gap < round($min_bank_channel * $dbu)} {
      lappend macro_faults "adjacency $west and $east do not face each other across a channel of $min_bank_channel um"
    }
  }
}

# Group table: on the south edge, pins to the west
if {$table eq ""} {
  lappend macro_faults "no group table macro"
} elseif {[pin_side $table] ne "west" || [[$table getBBox] yMin] - [$core yMin] >= $tolerance} {
  lappend macro_faults "group table not on the south edge with its pins to the west"
}

# Banks: mirrored pairs around a channel, bank b at row b/2 of column b%2, the rows
# spread from the south edge at the bank row pitch and the channels of a column lined up
set channels [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $queue $bank 0] || ![dict exists $queue $bank 1]} {
    lappend macro_faults "bank $bank has no pair of queue macros"
    continue
  }
  set west_box [[dict get $queue $bank 0] getBBox]
  set east_box [[dict get $queue $bank 1] getBBox]
  set gap [expr {[$east_box xMin] - [$west_box xMax]}]
  if {[pin_side [dict get $queue $bank 0]] ne "east" || [pin_side [dict get $queue $bank 1]] ne "west"} {
    lappend macro_faults "bank $bank: queue macros do not face their channel"
  }
  if {$gap < round($min_bank_channel * $dbu)} {
    lappend macro_faults [format "bank %d: channel %.3f um, under %.0f um" $bank [microns $gap] $min_bank_channel]
  }
  set row_y [expr {[$core yMin] + ($bank / 2) * round($bank_row_pitch * $dbu)}]
  if {[$west_box yMin] != [$east_box yMin] || abs([$west_box yMin] - $row_y) >= $tolerance} {
    lappend macro_faults "bank $bank is not in row [expr {$bank / 2}] of its column"
  }
  dict lappend channels [expr {$bank % 2}] [list [$west_box xMax] [$east_box xMin]]
}
foreach column {0 1} {
  if {[dict exists $channels $column] && [llength [lsort -unique [dict get $channels $column]]] != 1} {
    lappend macro_faults "bank column $column: the channels do not line up into one"
  }
}
if {[dict exists $channels 0] && [dict exists $channels 1] &&
    [lindex [dict get $channels 0] 0 1] >= [lindex [dict get $channels 1] 0 0]} {
  lappend macro_faults "bank column 0 is not west of column 1"
}

# BANK BAYS
# A bank's bay runs from its west macro to its east macro and from its row up to the
# next row's macros, or to the north edge for the top row. It must hold min_bay_rows of
# rows, and once placed at least 90% of the bank's own cells: those named under
# g_bank[b] and the crossbar's g_bank[b]. Repair and split buffers carry no unit name
# and are not counted.
set bay_faults {}
set bays [dict create]
set bay_rows [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $queue $bank 0] || ![dict exists $queue $bank 1]} continue
  set west_box [[dict get $queue $bank 0] getBBox]
  set east_box [[dict get $queue $bank 1] getBBox]
  set y_max [expr {[dict exists $queue [expr {$bank + 2}] 0] ?
    [[dict get $queue [expr {$bank + 2}] 0] getBBox] : ""}]
  set y_max [expr {$y_max eq "" ? [$core yMax] : [$y_max yMin]}]
  set bay [list [$west_box xMin] [$west_box yMin] [$east_box xMax] $y_max]
  dict set bays $bank $bay
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([lindex $bay 2], [$box xMax]) - max([lindex $bay 0], [$box xMin])}]
    set dy [expr {min([lindex $bay 3], [$box yMax]) - max([lindex $bay 1], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + $dx * double($dy) / ($dbu * $dbu)}]
    }
  }
  dict set bay_rows $bank $rows
  if {$rows < $min_bay_rows} {
    lappend bay_faults [format "bank %d: bay holds %.0f um2 of rows, under %.0f" $bank $rows $min_bay_rows]
  }
}

set bank_cells [dict create]
set bank_inside [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if {![regexp {^(?:g_bank|u_crossbar\.g_bank)\[([0-9]+)\]\.} [plain_name $inst] -> bank]} continue
  if {[[$inst getMaster] isBlock] || ![dict exists $bays $bank]} continue
  dict incr bank_cells $bank
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  lassign [dict get $bays $bank] x1 y1 x2 y2
  if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
    dict incr bank_inside $bank
  }
}
set shares {}
if {$unplaced} {
  lappend bay_faults "$unplaced bank cells are not placed, so no bay share was measured"
} else {
  for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $bank_cells $bank]} {
      lappend bay_faults "bank $bank: no cells found"
      continue
    }
    set inside [expr {[dict exists $bank_inside $bank] ? [dict get $bank_inside $bank] : 0}]
    set share [expr {100.0 * $inside / [dict get $bank_cells $bank]}]
    lappend shares [format "%d %.1f%%" $bank $share]
    if {$share < 90.0} {
      lappend bay_faults [format "bank %d: %.1f%% of its %d cells in its bay, under 90%%" $bank $share [dict get $bank_cells $bank]]
    }
  }
}
# Half-perimeter wire length of the nets on each bank's two macros, a figure only
if {!$unplaced} {
  set lengths {}
  for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $queue $bank 0] || ![dict exists $queue $bank 1]} continue
    set total 0
    set count 0
    foreach half {0 1} {
      foreach iterm [[dict get $queue $bank $half] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
          lassign [$pin getAvgXY] found x y
          if {!$found} {
            set box [[$pin getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          }
          lappend xs $x
          lappend ys $y
        }
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        incr count
      }
    }
    lappend lengths [format "%d %.0f um (%d nets)" $bank [microns $total] $count]
  }
  puts "CHECK info  wire length on each bank's macros (half-perimeter, clock left out): [join $lengths {, }]"
}

if {[llength $bay_faults] == 0} {
  pass [format "bank bays hold %.0f to %.0f um2 of rows; cells in their own bay: %s" \
    [tcl::mathfunc::min {*}[dict values $bay_rows]] [tcl::mathfunc::max {*}[dict values $bay_rows]] [join $shares {, }]]
} else {
  foreach fault $bay_faults {
    fail "bay $fault"
  }
}

if {[llength $macro_faults] == 0} {
  pass "21 macros in R0 or MY on the grid, flush or clear of the core edges, facing their channels"
} else {
  foreach fault $macro_faults {
    fail "macro $fault"
  }
}

# ROUTING LAYERS
set top_signal [[$tech findLayer M7] getRoutingLevel]
set layer_faults {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] end]
  if {[[$tech findLayer $top] getRoutingLevel] > $top_signal} {
    lappend layer_faults "$kind routing reaches $top"
  }
}
if {[llength $layer_faults] == 0} {
  pass "signal and clock routing end at M7 ($signal_layers, $clock_layers)"
} else {
  fail "settings: [join $layer_faults {, }]"
}

# SCAN CHAINS
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root "?"
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "?" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
      if {[string match *INV* $master]} {
        set root "!$root"
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

if {![file exists $chains_file]} {
  puts "CHECK skip  scan chains: $chains_file does not exist, so no chain was checked"
} else {
  set flops [dict create]
  set reset_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
      lappend reset_flops [plain_name $inst]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict set flops [plain_name $inst] $inst
    }
  }
  set chain_faults {}
  set chains [dict create]
  set seen [dict create]
  set file [open $chains_file]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line chain position name
    if {![dict exists $flops $name]} {
      lappend chain_faults "chain $chain lists $name, which is no scan flop of the database"
      continue
    }
    if {[dict exists $seen $name]} {
      lappend chain_faults "$name is on two chains"
    }
    dict set seen $name 1
    set inst [dict get $flops $name]
    dict lappend chains $chain [clock_root [[$inst findITerm CLK] getNet]]
  }
  close $file

  set by_clock [dict create]
  dict for {chain roots} $chains {
    set clocks [lsort -unique $roots]
    if {[llength $clocks] != 1} {
      lappend chain_faults "chain $chain mixes clocks [join $clocks {, }]"
    }
    dict incr by_clock [lindex $clocks 0]
  }
  set expected [dict create core_clk [expr {$scan_chains - 1}] reg_clk 1]
  if {[dict size $chains] != $scan_chains} {
    lappend chain_faults "[dict size $chains] chains, $scan_chains expected"
  }
  dict for {clock count} $expected {
    if {![dict exists $by_clock $clock] || [dict get $by_clock $clock] != $count} {
      lappend chain_faults "[expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : 0}] chains on $clock, $count expected"
    }
  }
  set off {}
  dict for {name inst} $flops {
    if {![dict exists $seen $name]} {
      lappend off $name
    }
  }
  if {[llength $off]} {
    lappend chain_faults "[llength $off] flops on no chain: [join [lrange $off 0 4] {, }]"
  }
  if {[llength $reset_flops] != 4 || [llength [lsearch -all -inline -regexp $reset_flops {u_(core|reg)_reset}]] != 4} {
    lappend chain_faults "off the chains: [join $reset_flops {, }], the four reset synchronizer flops expected"
  }
  if {[llength $chain_faults] == 0} {
    pass "scan: $scan_chains chains ([dict get $by_clock core_clk] core_clk, [dict get $by_clock reg_clk] reg_clk), [dict size $seen] flops, only the 4 reset synchronizer flops off the chains"
  } else {
    foreach fault $chain_faults {
      fail "scan $fault"
    }
  }
}

if {$failures} {
  puts "CHECK FAILED: $failures item(s) in $database"
  exit 1
}
puts "CHECK PASSED: $database"
