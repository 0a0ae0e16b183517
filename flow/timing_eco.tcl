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
set input [expr {$step eq "func" ? "6_3_route.odb" : "6_4_timing_func.odb"}]
read_db $build_dir/$input
set stage_corners {SS FF}
source [file join [file dirname [file normalize [info script]]] common.tcl]
set block [ord::get_db_block]

# PARASITICS
# The resizer repairs against global-route parasitics: it cannot work from extracted
# ones on a database read from disk (EST-0104, and a crash in the global router's
# callbacks with the detailed-routing source). The global route is built afresh for
# that, and its guides serve the routes that repair changes.
set ::clock_tree_built 1
source [expr {$step eq "func" ? $func_sdc : $shift_sdc}]

# With scan_en held at 1 the timer passes only the falling edge through the clock gates
# (their conditional arc), which would leave every gated register out of the shift
# repair. The enable stays free here, so those registers get their rising clock.
if {$step eq "shift"} {
  unset_case_analysis [get_ports scan_en]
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

# LEGALIZATION
# Only the given cells move, every other placed cell is locked meanwhile. The padded
# cells keep a site clear on each side: a hold buffer abutting a register's scan input
# left that pin without access in both trials on R14's route (DRT-1231).
proc legalize_only {block movers padded} {
  set moving [dict create]
  foreach inst $movers {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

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
proc row_neighbours {block changed} {
  set dbu [$block getDbUnitsPerMicron]
  set bucket_width [expr {5 * $dbu}]
  set reach [expr {round(0.054 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set b [expr {[$box xMin] / $bucket_width}]} {$b <= [$box xMax] / $bucket_width} {incr b} {
      lappend buckets([$box yMin],$b) $inst
    }
  }
  set neighbours [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    for {set b [expr {$x0 / $bucket_width}]} {$b <= $x1 / $bucket_width} {incr b} {
      if {![info exists buckets([$box yMin],$b)]} continue
      foreach other $buckets([$box yMin],$b) {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  return [dict values $neighbours]
}

# The clock network's nets, from the clock ports through buffers, inverters and gates
proc clock_net_names {block} {
  global clock_ports
  set names [dict create]
  set nets {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]
          && ![string match {ICG*} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $names
}

proc strip_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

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
# A pin that still finds no access point stops the router (DRT-1231). Its cell's row
# neighbours are then moved a site away from it, its own nets and theirs lose their
# wires, and the route runs again, at most detail_route_retries times. The error names
# the pin only in the log, so the router's output is copied to a file that is read back.
set retries 0
set route_log $build_dir/6_4_timing_$step.route.txt
while 1 {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $build_dir/6_4_timing_$step.drc.rpt \
                       -droute_end_iter $detail_route_iterations -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set file [open $route_log r]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $retries >= $detail_route_retries} {
    error "TIMING ECO detailed route stopped: $message"
  }
  set pin [lindex $pins end]
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
  }
  if {$inst eq "NULL"} {
    error "TIMING ECO detailed route: $message at $pin, whose cell is not found"
  }
  set neighbours {}
  foreach cell [row_neighbours $block [list $inst]] {
    if {$cell ne $inst && [$cell getPlacementStatus] eq "PLACED"} {
      lappend neighbours $cell
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] inst_x inst_y
  global_route -start_incremental
  foreach cell $neighbours {
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x < $inst_x ? $x - 2 * $site_width : $x + 2 * $site_width}] $y
  }
  legalize_only $block $neighbours $neighbours
  global_route -end_incremental -congestion_iterations $groute_congestion_iterations -allow_congestion
  set names {}
  foreach cell [concat [list $inst] $neighbours] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  strip_wires $block $names
  incr retries
  puts "TIMING ECO retry $retries after $message at $pin: [llength $neighbours] neighbours moved,\
    [llength $names] nets lose their wires"
}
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
