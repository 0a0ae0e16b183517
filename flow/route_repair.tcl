set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]

# The base revision repairs its detailed route, the ECO revision its final database, with
# every base cell untouchable
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "base"}]
if {$mode ni {base eco}} {
  error "REPAIR_MODE must be base or eco, not $mode"
}
set input [expr {$mode eq "base" ? "6_3_route" : "6_final"}]
set output [expr {$mode eq "base" ? "6_3_repair" : "6_final"}]
set stem [expr {$mode eq "base" ? "6_3_repair" : "eco_repair"}]

# The stage runs as three sessions: the repair, which leaves the changed nets without
# wires, then the detailed route, then the census of the new routes. The router holds 37
# GB for this block, and beside the repair's timer and parasitics it took the machine's
# 47 GB (R47, killed in its first pass).
set step [expr {[info exists ::env(REPAIR_STEP)] ? $::env(REPAIR_STEP) : "repair"}]
if {$step ni {repair route report}} {
  error "REPAIR_STEP must be repair, route or report, not $step"
}

# ROUTE AND FILL
if {$step eq "route"} {
  read_db $build_dir/${stem}_unrouted.odb
  source [file join [file dirname [file normalize [info script]]] common.tcl]
  source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
  set block [ord::get_db_block]
  set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $num_threads}]
  set_thread_count $route_threads
  set retries [route_with_retries $block $build_dir/$stem.router.txt $build_dir/$stem.drc.rpt "ROUTE REPAIR" 0]
  set violations [drt::detailed_route_num_drvs]
  set fill_cells {}
  foreach flavor $vt_flavors {
    foreach master $fill_masters {
      lappend fill_cells ${master}_ASAP7_75t_$flavor
    }
  }
  filler_placement -prefix [expr {$mode eq "base" ? "FILLER_" : "ECO_FILL_"}] $fill_cells
  check_placement -verbose
  global_connect
  check_antennas -report_file $build_dir/$stem.antenna.rpt
  set antenna_nets [ant::antenna_violation_count]

  # Written before extraction, which drops the router's patches from the database
  write_db $build_dir/$output.odb
  if {$mode eq "eco"} {
    write_def $build_dir/6_final.def
    write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v
  }
  stage_done $stem $start_ms
  set file [open $build_dir/$stem.route.txt w]
  puts $file "router_violations $violations route_retries $retries antenna_nets $antenna_nets"
  close $file
  exit
}

read_db $build_dir/[expr {$step eq "report" ? $output : $input}].odb
set stage_corners {SS FF}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
set block [ord::get_db_block]

# The global route stage repairs slew on global-route parasitics without margin, and a net
# that the detailed router lays longer stays over the limit: on R45 the scan-enable net
# of split_scan_en_1_67 read 529 ps at SS once routed. The tree stage judges leaf slew
# on placement parasitics, which do not see a leaf wire led round a macro (93 ps at TT at
# g_lane[3].u_lane_fifo.write_select[2] in R45). This stage repairs both on the routed
# wires, extracted, and routes again only the nets that it changed.

# Signal pins over a slew target at any loaded corner, and clock-network pins over the
# tree's limit at SS
proc worst_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF"} {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc slew_census {block clock_nets signal_limit clock_limit} {
  set signal_over 0
  set signal_worst 0.0
  set clock_over 0
  set clock_worst 0.0
  set clock_pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set is_clock [dict exists $clock_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set slew [worst_slew [pin_of $iterm]]
      if {$is_clock} {
        set clock_worst [expr {max($clock_worst, $slew)}]
        if {$slew > $clock_limit} {
          incr clock_over
          lappend clock_pins [list $iterm $slew]
        }
      } else {
        set signal_worst [expr {max($signal_worst, $slew)}]
        if {$slew > $signal_limit} {
          incr signal_over
        }
      }
    }
  }
  return [list $signal_over $signal_worst $clock_over $clock_worst $clock_pins]
}

set signal_slew_limit 320

# REPORTS
# The same census on the new routes, extracted
if {$step eq "report"} {
  set ::clock_tree_built 1
  source $func_sdc
  constrain_eco_margin
  define_process_corner -ext_model_index 0 X
  set spef [file join $build_dir $stem.spef]
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  if {$mode eq "eco"} {
    foreach corner $extraction_corners {
      file copy -force $spef $build_dir/6_final.$corner.spef
    }
  }
  foreach corner $stage_corners {
    read_spef -corner $corner $spef
  }
  set clock_nets [clock_net_names $block]
  lassign [slew_census $block $clock_nets $signal_slew_limit $tree_slew_limit] signal_over signal_worst clock_over clock_worst clock_pins
  set after [list [format "routed signal_pins_over_%d_ps %d worst_ps %.1f clock_pins_over_%d_ps %d worst_ps %.1f" \
    $signal_slew_limit $signal_over $signal_worst $tree_slew_limit $clock_over $clock_worst]]
  foreach entry $clock_pins {
    lassign $entry iterm slew
    lappend after [format "clock_pin_over %s/%s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
  }
  set after [concat $after [timing_summary]]
  set lines {}
  foreach name {repair route} {
    set file [open $build_dir/$stem.$name.txt r]
    lappend lines {*}[split [string trim [read $file]] \n]
    close $file
  }
  lappend lines "after:" {*}$after
  write_summary $stem $start_ms [concat $lines [design_summary]]
  file delete $spef
  exit
}

# ROUTED PARASITICS
# Fill comes out first, so that new and resized cells find room
remove_fillers
set ::clock_tree_built 1
source $func_sdc
constrain_eco_margin
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir $stem.spef]
write_spef $spef
foreach corner $stage_corners {
  read_spef -corner $corner $spef
}

set clock_nets [clock_net_names $block]
lassign [slew_census $block $clock_nets $signal_slew_limit $tree_slew_limit] signal_over signal_worst clock_over clock_worst
set before [list [format "routed signal_pins_over_%d_ps %d worst_ps %.1f clock_pins_over_%d_ps %d worst_ps %.1f" \
  $signal_slew_limit $signal_over $signal_worst $tree_slew_limit $clock_over $clock_worst]]
set before [concat $before [timing_summary]]
puts "ROUTE REPAIR before:\n[join $before \n]"

# NETLIST BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A threshold swap keeps the cell's outline and pins, so the cell neither moves nor loses
# its wires: the state leaves the flavour out
proc cell_state {inst} {
  return [list [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
}

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set state_before([$inst getName]) [cell_state $inst]
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# SIGNAL SLEW
# Repair reads the violations from the extracted wires and sizes its buffers from its own
# estimate of the new nets. The margin covers the difference between this extraction and
# sign-off's, and the new nets' own routes.
set repair_slew_margin 10
set repair_cap_margin 10
set held_cells {}
if {$mode eq "eco"} {
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
repair_design_all
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# The ECO revision keeps the base's clock tree and cells, so only the signal repair runs there
set swapped {}
set moved_sinks {}
set repaired {}
if {$mode eq "base"} {
  # CLOCK SLEW
  # A tree buffer whose loads read over tree_slew_limit on the routed wires takes the root's
  # buffer, and a clock gate the strongest clone master. A register clock pin still over
  # then moves to the nearest leaf of the same clock and gate on its side of any macro,
  # whose driver arrives within clock_move_arrival of its own.
  set clock_move_reach 30.0
  set clock_move_arrival 15.0
  set strong_buffer [[ord::get_db] findMaster $cts_root_buffer]
  set strong_gate [[ord::get_db] findMaster [lindex $gate_clone_masters end]]

  proc clock_over_pins {block net limit} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set slew [worst_slew [pin_of $iterm]]
      if {$slew > $limit} {
        lappend pins [list $iterm $slew]
      }
    }
    return $pins
  }

  set swapped {}
  foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [clock_over_pins $block $net $tree_slew_limit]] == 0} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && $master ne $cts_root_buffer} {
      $inst swapMaster $strong_buffer
      lappend swapped [list [$inst getName] $master]
    } elseif {[string match ICG* $master] && $master ne [$strong_gate getName]} {
      $inst swapMaster $strong_gate
      lappend swapped [list [$inst getName] $master]
    }
  }
  puts "ROUTE REPAIR [llength $swapped] clock drivers swapped for stronger masters: $swapped"

  # The source of a clock net: the first clock gate above it, or the clock port
  proc clock_source {net} {
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        return ""
      }
    }
  }

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  proc crosses_macro {x1 y1 x2 y2 macro_boxes} {
    set lx [expr {min($x1, $x2)}]
    set hx [expr {max($x1, $x2)}]
    set ly [expr {min($y1, $y2)}]
    set hy [expr {max($y1, $y2)}]
    foreach box $macro_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$lx < $bx2 && $hx > $bx1 && $ly < $by2 && $hy > $by1} {
        return 1
      }
    }
    return 0
  }

  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    lassign [$driver getAvgXY] -> x y
    set arrival [get_property [pin_of $driver] arrival_max_rise]
    lappend leaves [list $net [clock_source $net] $x $y $arrival]
  }

  set moved_sinks {}
  set unmoved_sinks {}
  foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set over [clock_over_pins $block $net $tree_slew_limit]
    if {[llength $over] == 0} continue
    set source [clock_source $net]
    set own_arrival [get_property [pin_of $driver] arrival_max_rise]
    foreach entry $over {
      lassign $entry iterm slew
      set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set sink_master [[$iterm getInst] getMaster]
      if {![$sink_master isSequential] || [string match ICG* [$sink_master getName]]} {
        lappend unmoved_sinks [list $sink [format %.1f $slew] "not a register"]
        continue
      }
      lassign [$iterm getAvgXY] -> sink_x sink_y
      set best ""
      set best_distance 1e12
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_source x y arrival
        if {$leaf_net eq $net || $leaf_source ne $source} continue
        if {abs($arrival - $own_arrival) > $clock_move_arrival} continue
        set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
        if {$distance > $clock_move_reach || $distance >= $best_distance} continue
        if {[crosses_macro $x $y $sink_x $sink_y $macro_boxes]} continue
        if {[llength [clock_over_pins $block $leaf_net [expr {$tree_slew_limit - $clock_move_arrival}]]]} continue
        set best $leaf_net
        set best_distance $distance
      }
      if {$best eq ""} {
        lappend unmoved_sinks [list $sink [format %.1f $slew] "no leaf within reach"]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend moved_sinks [list $sink [format %.1f $slew] [$net getName] [$best getName] [format %.1f $best_distance]]
    }
  }
  puts "ROUTE REPAIR [llength $moved_sinks] clock pins moved to another leaf: $moved_sinks"
  puts "ROUTE REPAIR [llength $unmoved_sinks] clock pins left over the limit: $unmoved_sinks"

  # SETUP AND HOLD
  # The global route stage's setup repair reported -29.2 ps in R47, and the stage's own
  # timing after its last incremental route read -128.6 ps, on a crossbar bank select. Setup
  # is repaired again on the extracted wires by sizing alone, which changes no net, and
  # hold then by buffers, at the global route stage's margin.
  set last_gasp [expr {$setup_last_gasp ? {} : {-skip_last_gasp}}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns $groute_setup_repair_tns -max_passes $setup_repair_passes \
    {*}$last_gasp -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $groute_hold_margin -skip_pin_swap -skip_buffer_removal -verbose
  set repaired [timing_summary]
  puts "ROUTE REPAIR after repair, before the new routes:\n[join $repaired \n]"
}

# LEGALIZE
# The global route is built afresh for the guides of the changed nets, and every cell
# other than the new and resized ones stays locked
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_congestion_iterations -allow_congestion
global_route -start_incremental
set movers {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists state_before($name)]} {
    lappend new_cells $inst
    lappend movers $inst
  } elseif {$state_before($name) ne [cell_state $inst]} {
    lappend movers $inst
  }
}
legalize_only $block $movers $new_cells
check_placement -verbose
global_route -end_incremental -congestion_iterations $groute_congestion_iterations -allow_congestion

# NETS TO ROUTE AGAIN
# Those whose pins changed, those of every new, resized or moved cell, and the signal nets
# of their row neighbours, whose pin access changes (DRT-1231 in R14's trial otherwise).
# A clock net keeps its wires unless one of its own pins changed.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists state_before($name)] && $state_before($name) eq [cell_state $inst]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set neighbour_nets 0
foreach inst [row_neighbours $block $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}
        || [dict exists $clock_nets [$net getName]]} continue
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr neighbour_nets
    }
  }
}
strip_wires $block [dict keys $touched]
set added [llength $new_cells]
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) ne [[$inst getMaster] getName]
      && $state_before($name) eq [cell_state $inst]} {
    incr flavour_swaps
  }
}
puts "ROUTE REPAIR $added cells added, [llength $changed] cells new, resized or moved, $flavour_swaps threshold swaps,\
  [dict size $touched] nets to route again ($neighbour_nets of them at row neighbours)"
file delete $spef
write_db $build_dir/${stem}_unrouted.odb
set lines [concat [list "before:"] $before [list "repaired (new nets unrouted):"] $repaired]
lappend lines "cells_added $added cells_changed [llength $changed] threshold_swaps $flavour_swaps\
  clock_drivers_swapped [llength $swapped] clock_pins_moved [llength $moved_sinks] nets_rerouted [dict size $touched]"
set file [open $build_dir/$stem.repair.txt w]
puts $file [join $lines \n]
close $file
stage_done ${stem}_repair $start_ms
