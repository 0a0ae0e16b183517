set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]

# The stage runs once for each mode, each in a session of its own: the functional
# constraints repair setup and hold on the routed database, then the shift constraints
# repair hold alone, which the functional ones cannot see on the reset paths. The
# functional session only legalizes its cells and takes the wires off what it touched;
# the shift session then routes both sessions' changes in one detailed route (each
# detailed route took 55 minutes on 6 threads in R14's trial).
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "func"}]
if {$step ni {func shift}} {
  error "ECO_STEP must be func or shift, not $step"
}
set input [expr {$step eq "func" ? "6_3_repair.odb" : "6_4_timing_func.odb"}]
read_db $build_dir/$input
set stage_corners {SS FF}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
set block [ord::get_db_block]

# PARASITICS
# The resizer repairs against global-route parasitics: it cannot work from extracted
# ones on a database read from disk (EST-0104, and a crash in the global router's
# callbacks with the detailed-routing source). The global route is built afresh for
# that, and its guides serve the routes that repair changes.
set ::clock_tree_built 1
source [expr {$step eq "func" ? $func_sdc : $shift_sdc}]
if {$step eq "func"} {
  constrain_eco_margin
}

# Fill comes out first, so that new and resized cells find room and the parasitics
# below see the netlist that repair starts from
remove_fillers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_congestion_iterations -allow_congestion
estimate_parasitics -global_routing
set before [timing_summary]
puts "TIMING ECO $step before:\n[join $before \n]"

# NETLIST BEFORE REPAIR
# Each net's pins and each cell's master and place, to find what repair touched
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

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set state_before([$inst getName]) [cell_state $inst]
}

# REPAIR
# The resizer keeps the global routes of the nets it changes up to date itself. Every
# other cell is locked while the legalizer runs, so only the cells that repair added or
# resized move, and the global router follows those moves incrementally.
if {$step eq "func"} {
  repair_design_all
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning \
    -max_passes $eco_setup_passes -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal -verbose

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

# Nets whose pins changed, or whose cells moved or changed master, lose their wires and
# are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists state_before($name)] && $state_before($name) eq [cell_state $inst]} continue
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

# NEIGHBOURS
# A new or moved cell changes its row neighbours' pin access: in R14's trial the router
# stopped in its third pass (DRT-1231) at a scan input of a register beside new hold
# buffers, whose net had kept its wires. The signal nets of every cell within a site of
# a changed cell in its row lose their wires too. Clock nets keep theirs unless a pin
# of theirs changed, so that the tree's routes stay as built.

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists state_before($name)] || $state_before($name) ne [cell_state $inst]} {
    lappend changed $inst
  }
}
set neighbour_nets 0
set clock_nets [clock_net_names $block]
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
set added 0
foreach inst [$block getInsts] {
  if {![info exists state_before([$inst getName])]} {
    incr added
  }
}
puts "TIMING ECO $step: $added cells added, [llength $changed] cells new or changed,\
  [dict size $touched] nets to route again ($neighbour_nets of them at row neighbours)"

# The functional session ends here, with its cells legal and its nets unrouted
if {$step eq "func"} {
  write_db $build_dir/6_4_timing_func.odb
  stage_done timing_eco_$step $start_ms
  set lines [concat [list "before:"] $before [list "after (global-route parasitics):"] [timing_summary]]
  lappend lines "cells_added $added cells_changed [llength $changed] nets_unrouted [dict size $touched]"
  write_summary 6_4_timing_$step $start_ms [concat $lines [design_summary]]
  exit
}

# ROUTE AND FILL
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $num_threads}]
set_thread_count $route_threads
set retries [route_with_retries $block $build_dir/6_4_timing_$step.route.txt $build_dir/6_4_timing_$step.drc.rpt "TIMING ECO" 1]
set violations [drt::detailed_route_num_drvs]
set fill_cells {}
foreach flavor $vt_flavors {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/6_4_timing_$step.odb
stage_done timing_eco_$step $start_ms

# REPORTS
# Slack after the new routes, with the routed parasitics extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir 6_4_timing_$step.spef]
write_spef $spef
foreach corner $stage_corners {
  read_spef -corner $corner $spef
}
set lines [concat [list "before:"] $before [list "after:"] [timing_summary]]
lappend lines "cells_added $added nets_rerouted [dict size $touched] router_violations $violations route_retries $retries"
write_summary 6_4_timing_$step $start_ms [concat $lines [design_summary]]
file delete $spef
