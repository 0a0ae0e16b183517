set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eco/flow"}]
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/flow"}]

# The stage runs as four sessions: the base's netlist, places and timing, then the patch
# placed on the routed base database, routing, and the timing of the result.
# The patch itself comes from flow/eco_patch.py between the first two.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "layout"}]
if {$step ni {base layout route timing}} {
  error "ECO_STEP must be base, layout, route or timing, not $step"
}
set stage_corners {SS FF}

# The patch's cells are sized on placement parasitics with the base cells untouchable, for
# a capped number of passes, with a margin for the routed wires (the base's own setup
# repair keeps the same 20 ps ahead of the routed wires in its timing ECO)
set eco_patch_setup_margin 20
set eco_patch_setup_passes 200

# Slack with each corner's parasitics, read after the constraints so that port loads count
proc eco_timing {spef_prefix} {
  global func_sdc stage_corners
  set ::clock_tree_built 1
  source $func_sdc
  foreach corner $stage_corners {
    read_spef -corner $corner $spef_prefix.$corner.spef
  }
  return [timing_summary]
}

# BASE
if {$step eq "base"} {
  read_db $base_dir/6_final.odb
  source [file join [file dirname [file normalize [info script]]] common.tcl]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  write_verilog -remove_cells [physical_only_masters] $build_dir/eco_base.v
  set file [open $build_dir/eco_base.places.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f" [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  close $file
  set lines [concat [list "base $base_dir/6_final.odb"] [eco_timing $base_dir/6_final]]
  write_summary eco_base $start_ms $lines
  exit
}

# TIMING
if {$step eq "timing"} {
  read_db $build_dir/6_final.odb
  source [file join [file dirname [file normalize [info script]]] common.tcl]
  set lines [eco_timing $build_dir/6_final]
  report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/eco_timing.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/eco_timing.rpt
  foreach pattern {*small_mode* *u_small_batch_sync* *control_small_batch*} {
    set pins [get_pins -quiet $pattern/D]
    if {[llength $pins]} {
      report_checks -through $pins -path_delay max -digits 1 >> $build_dir/eco_timing.rpt
    }
  }
  write_summary eco_timing $start_ms $lines
  exit
}

# ROUTE
# Every signal net loses its wires and keeps its global-route guides, and the block is
# routed again as a whole; the layout session's list of touched nets (the patch's nets, its
# cells' row neighbours' nets, and the nets crossing new cells or cells on those nets) is
# what the patch changed. Three ways of routing only the touched nets failed on R15's and
# R16's bases: with the other nets held as special nets the router left corner-spacing and
# end-of-line violations against their fixed shapes; held as signal nets without guides,
# the router's first pass had not finished a tenth after 20 minutes; and with their wires
# and guides kept, the router stopped twice at DRT-1231 on a register's scan-enable pin on
# a rerouted scan-enable net, even with the nets around that register stripped.
if {$step eq "route"} {
  read_db $build_dir/eco_placed.odb
  source [file join [file dirname [file normalize [info script]]] common.tcl]
  source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
  set block [ord::get_db_block]
  set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $num_threads}]
  set_thread_count $route_threads

  set stripped {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    lappend stripped [$net getName]
  }
  strip_wires $block $stripped
  puts "ECO [llength $stripped] nets lose their wires and keep their guides"

  # Fill and decap leave the rows during the route and come back after it, as in the base's
  # route stage: with them in place the ECO's route peaked at 37.4 GB (R17, 14 threads)
  remove_fillers
  set retries [route_with_retries $block $build_dir/eco_route.route.txt $build_dir/eco_route.drc.rpt "ECO" 0]
  set violations [drt::detailed_route_num_drvs]

  set fill_cells {}
  foreach flavor $vt_flavors {
    foreach master $fill_masters {
      lappend fill_cells ${master}_ASAP7_75t_$flavor
    }
  }
  filler_placement -prefix ECO_FILL_ $fill_cells
  global_connect
  check_placement -verbose

  # FINAL DATABASE
  # Written before extraction, which drops the router's patches from the database
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v
  stage_done eco_route $start_ms

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner $extraction_corners {
    file delete $build_dir/6_final.$corner.spef
    write_spef $build_dir/6_final.$corner.spef
  }

  set lines [list "route_threads $route_threads" "nets_routed_again [llength $stripped]" \
    "router_violations $violations" "route_retries $retries"]
  write_summary eco_route $start_ms [concat $lines [design_summary]]
  exit
}

# LAYOUT
read_db $base_dir/6_final.odb
source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set place_before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The global router keeps the base's routes and reroutes what changes
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set incremental_route [expr {![catch {global_route -start_incremental} message]}]
if {!$incremental_route} {
  puts "ECO global_route -start_incremental failed ($message): the whole design is routed globally"
}

# PATCH
# Nets and cells as flow/eco_patch.py lists them. Names are the database's, with their
# escapes, so lines are split on spaces and never read as Tcl lists.
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO no net $name"
  }
  return $net
}

set added {}
set flops {}
set touched [dict create]
set file [open $build_dir/eco_patch.txt r]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0} continue
  switch -- [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "ECO net [lindex $fields 1] exists in the base"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell -
    flop {
      set name [lindex $fields 1]
      set master_name [lindex $fields 2]
      # New flops are scan flops, as the base's after scan insertion
      if {[lindex $fields 0] eq "flop"} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
          error "ECO $name: no scan twin for $master_name"
        }
        set master_name SDFHx${drive}_ASAP7_75t_$flavor
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "ECO cannot create $name ($master_name)"
      }
      set inst [odb::dbInst_create $block $master $name]
      lassign [lrange $fields end-1 end] x y
      $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $inst setPlacementStatus PLACED
      lappend added $inst
      if {[lindex $fields 0] eq "flop"} {
        lappend flops [list $inst [lindex $fields 3]]
      }
    }
    connect {
      lassign [lrange $fields 1 3] name pin net_name
      [[$block findInst $name] findITerm $pin] connect [eco_net $net_name]
      dict set touched $net_name 1
    }
    move {
      lassign [lrange $fields 1 3] name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [eco_net $net_name]
      dict set touched $net_name 1
    }
    default {
      error "ECO unknown patch line: $line"
    }
  }
}
close $file
puts "ECO patch: [llength $added] cells, [llength $flops] of them flops"

# CLOCK, SCAN ENABLE AND CHAINS OF THE NEW FLOPS
# A clock net's root: a port through buffers and inverters, or a clock gate
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} [$master getName]]} {
      return "gate"
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

proc eco_distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

# Leaf nets of the trees: a tree buffer's net that clocks free scan flops
set leaves [dict create]
set base_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
  lappend base_flops $inst
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  dict set leaves [$net getName] [eco_clock_root $net]
}

set links {}
foreach entry $flops {
  lassign $entry inst clock
  set nearest ""
  set best 1e18
  set chain_before ""
  set chain_best 1e18
  foreach other $base_flops {
    set distance [eco_distance $inst $other]
    set leaf [[$other findITerm CLK] getNet]
    if {$distance < $best && [dict exists $leaves [$leaf getName]] && [dict get $leaves [$leaf getName]] eq $clock} {
      set best $distance
      set nearest $other
    }
    # A chain link: a flop of the same clock whose QN feeds the next flop's SI
    if {$distance < $chain_best && [dict exists $leaves [$leaf getName]] && [dict get $leaves [$leaf getName]] eq $clock} {
      set next ""
      foreach iterm [[[$other findITerm QN] getNet] getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
        }
      }
      if {$next ne ""} {
        set chain_best $distance
        set chain_before [list $other $next]
      }
    }
  }
  if {$nearest eq "" || $chain_before eq ""} {
    error "ECO no $clock leaf or chain near [$inst getName]"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  set scan_enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $scan_enable
  lassign $chain_before previous next
  set chain_net [[$previous findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  foreach net [list $leaf $scan_enable $chain_net [[$inst findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  puts "ECO [$inst getName]: clock [$leaf getName], scan enable [$scan_enable getName], chain after [$previous getName]"
  lappend links [list [string map {\\ {}} [$previous getName]] [string map {\\ {}} [$inst getName]] $clock]
}

# The base's chain list with the new flops in their places, for the scan check
set chains [dict create]
set file [open $base_dir/scan_chains.txt r]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  dict lappend chains [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3]]
}
close $file
foreach link $links {
  lassign $link previous name clock
  set placed 0
  dict for {chain flops} $chains {
    set position [lsearch -exact -index 0 $flops $previous]
    if {$position >= 0} {
      dict set chains $chain [linsert $flops [expr {$position + 1}] [list $name $clock]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "ECO $previous is on no chain of $base_dir/scan_chains.txt"
  }
}
set file [open $build_dir/scan_chains.txt w]
puts $file "# chain position instance clock inversion"
puts $file "# inversion 1: the flop takes the complement of the bit shifted in at scan_in"
puts $file "# scan_out carries the last flop's QN, so a chain of odd length inverts end to end"
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    puts $file "$chain $position [lindex $flop 0] [lindex $flop 1] [expr {$position % 2}]"
    incr position
  }
}
close $file

# PLACEMENT
# Fill around each new cell comes out, and the legalizer places the new cells while every
# other cell is locked, each new cell with a site kept clear on both sides (a cell that
# abuts a register's pin can leave the pin without access, DRT-1231). The new fill goes in
# under its own prefix.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict lappend fill_rows [lindex [$inst getLocation] 1] $inst
  }
}

proc eco_clear_fill {inst margin_x margin_y} {
  global fill_rows
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set removed 0
  dict for {row cells} $fill_rows {
    if {$row < $y - $margin_y || $row > $y + $margin_y} continue
    set kept {}
    foreach other $cells {
      set box [$other getBBox]
      if {[$box xMax] > $x - $margin_x && [$box xMin] < $x + $width + $margin_x} {
        odb::dbInst_destroy $other
        incr removed
      } else {
        lappend kept $other
      }
    }
    dict set fill_rows $row $kept
  }
  return $removed
}

# A new cell that stands off the rows (over a macro, in the keep-out or in the channel
# beside it) first goes to the nearest place in a row, so that the fill cleared around it
# lies where the legalizer can use it. On R23's base the trunk buffer of the small-batch
# fan-out, put at the middle of the eight banks' groups of loads, stood off the rows, and
# the legalizer found it no place with fill cleared up to 6 um around it (DPL-0036).
proc eco_onto_rows {cells} {
  global block
  set moved 0
  foreach inst $cells {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] - [$row_box xMin] < $width} continue
      set site_width [[$row getSite] getWidth]
      set x [expr {min(max($x0, [$row_box xMin]), [$row_box xMax] - $width)}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
      set distance [expr {abs($x - $x0) + abs([$row_box yMin] - $y0)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x [$row_box yMin]]
      }
    }
    if {$best eq {}} {
      error "ECO no row can hold [$inst getName]"
    }
    if {[lindex $best 0] > 0} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  return $moved
}

# On R19's base the patch's cells legalized before sizing, and one of its buffers found no
# room after it (DPL-0036) in the fill cleared around it among the locked cells. A failed
# legalization clears wider and runs again.
proc eco_legalize {cells} {
  global block units
  set removed 0
  puts "ECO [eco_onto_rows $cells] new cells moved onto the rows before legalization"
  foreach {margin_x margin_y} {2.0 1.2 6.0 2.4} {
    foreach inst $cells {
      incr removed [eco_clear_fill $inst [expr {round($margin_x * $units)}] [expr {round($margin_y * $units)}]]
    }
    if {![catch {legalize_only $block $cells $cells} message]} {
      return $removed
    }
    puts "ECO legalization with fill cleared $margin_x x $margin_y um around each cell failed: $message"
  }
  error "ECO legalization failed with fill cleared 6 um around each new cell"
}

set fill_removed [eco_legalize $added]

# LONG NETS
# A new net whose loads lie far from its driver, as the small-batch fan-out to the eight
# banks, gets a small tree: a trunk buffer at the middle of the groups of loads, a buffer
# for each group of more than one load, and repeaters at most a span apart towards the
# driver.
set buffer_master BUFx4_ASAP7_75t_L
set group_radius [expr {round(50.0 * $units)}]
set repeater_span [expr {round(150.0 * $units)}]
set buffers {}

proc eco_centre {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc eco_pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco_span {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# One buffer on the net, driving the given loads from the given place; returns its input
proc eco_buffer {net_name iterms place} {
  global block units buffer_master buffers
  # Plain names: the timer reads brackets in a name as a bus
  set index [llength $buffers]
  set buffer_name eco_buffer_$index
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set location [list [expr {[lindex $place 0] / $units}] [expr {[lindex $place 1] / $units}]]
  insert_buffer -buffer_cell $buffer_master -net [get_nets $net_name] -load_pins $pins -location $location \
    -buffer_name $buffer_name -net_name eco_buffer_net_$index
  # With a single load the command names the buffer itself, so it is found as the
  # load's new driver
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne $buffer_master || [lsearch -exact $buffers $buffer] >= 0} {
    error "ECO insert_buffer put no buffer before [[[lindex $iterms 0] getInst] getName]"
  }
  lappend buffers $buffer
  return $buffer
}

proc eco_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc eco_output_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
}

foreach net_name [lsort [dict keys $touched]] {
  if {![string match *eco_net_* $net_name]} continue
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set origin [eco_pin_place $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_span [eco_pin_place $iterm] $origin] > $group_radius} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue

  # Groups of loads within the radius of their first member
  set groups {}
  while {[llength $far]} {
    set seed [eco_pin_place [lindex $far 0]]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[eco_span [eco_pin_place $iterm] $seed] <= $group_radius} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set far $rest
  }

  # Trunk, then a buffer for each group on the trunk's net, then repeaters before the trunk
  set all [concat {*}$groups]
  set middle [eco_centre [lmap group $groups {eco_centre [lmap iterm $group {eco_pin_place $iterm}]}]]
  if {[llength $groups] > 1} {
    set trunk [eco_buffer $net_name $all $middle]
    set trunk_net [eco_output_net $trunk]
    foreach group $groups {
      if {[llength $group] > 1} {
        eco_buffer $trunk_net $group [eco_centre [lmap iterm $group {eco_pin_place $iterm}]]
      }
    }
    set head [eco_input $trunk]
  } elseif {[llength $all] > 1} {
    set head [eco_input [eco_buffer $net_name $all $middle]]
  } else {
    set head [lindex $all 0]
  }
  while {[eco_span [eco_pin_place $head] $origin] > $repeater_span} {
    set place [eco_pin_place $head]
    set fraction [expr {double($repeater_span) / [eco_span $place $origin]}]
    set step [list [expr {[lindex $place 0] + ([lindex $origin 0] - [lindex $place 0]) * $fraction}] \
      [expr {[lindex $place 1] + ([lindex $origin 1] - [lindex $place 1]) * $fraction}]]
    set head [eco_input [eco_buffer [[$head getNet] getName] [list $head] $step]]
  }
}
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set added [concat $added $buffers]

# SIZING OF THE PATCH
# The patch's cells come at the drive and Vt that a synthesis of the patched RTL chose on
# its own, while the base's cells were sized on its layout, and the new seal term stands
# on the banks' seal compare, a critical path of the base (on R13's base, a drive-1 patch
# cost 61 ps of setup there). The resizer therefore sizes the patch's cells on placement
# parasitics, with every base cell dont_touch and without adding or removing a cell, and
# the legalizer then places them again among the locked base cells.
set patch_cells [dict create]
foreach inst $added {
  dict set patch_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set ::clock_tree_built 1
source $func_sdc
estimate_parasitics -placement
set masters_before [lmap inst $added {[$inst getMaster] getName}]
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -max_passes $eco_patch_setup_passes -verbose
set resized 0
foreach inst $added master $masters_before {
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "ECO sizing: $resized of [llength $added] patch cells resized"

# SLEW OF THE PATCH'S NETS
# The long-net tree gives each group of loads a buffer only when it has more than one load,
# so on R23's base (run R25) the trunk buffer drove six banks' small_mode flops directly,
# over 176 x 170 um, and their D pins read up to 461 ps of slew at SS once routed (limit
# 320). Slew and capacitance repair then runs with the base flow's margins on the nets
# that the patch's cells drive, with every base cell and every other net untouchable.
set held_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  set patch_driven [expr {$driver ne "NULL" && [dict exists $patch_cells [[$driver getInst] getName]]}]
  if {!$patch_driven && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
repair_design_all
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend repaired $inst
    dict set patch_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set added [concat $added $repaired]
puts "ECO slew repair: [llength $repaired] buffers added on the patch's nets"

foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
incr fill_removed [eco_legalize $added]

set fill_cells {}
foreach flavor $vt_flavors {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$flavor
  }
}
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement -verbose
global_connect

# Base cells that the legalizer moved (fill apart, which was replaced) and the nets of all
# that moved lose their wires too
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {$place_before($name) ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
foreach inst [concat $added $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# The signal nets of the new cells' row neighbours lose their wires as well, so that the
# router finds access to their pins beside the new cells (clock nets keep theirs, so that
# the tree's routes stay as built)
set clock_nets [clock_net_names $block]
set neighbour_nets 0
foreach inst [row_neighbours $block $added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}
        || [dict exists $clock_nets [$net getName]] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    incr neighbour_nets
  }
}
puts "ECO $neighbour_nets nets of row neighbours"

# Base wires on M1 to M2 that cross a new cell, where fill stood before, would short to
# its pins, so their nets are routed again as well
set crossing_nets [nets_crossing $block $added $touched]
foreach name $crossing_nets {
  dict set touched $name 1
}
puts "ECO [llength $crossing_nets] base nets cross new cells"

# A base cell with a pin on a net that loses its wires keeps the other nets' wires around
# it, and those can leave its pin without access point: on R16's base the router stopped
# at DRT-1231 on a register's scan-enable pin, on a scan-enable net that a new flop had
# joined. The nets whose M1 or M2 wires cross such a cell are routed again too.
set pin_cells [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set pin_cells [$inst getName] $inst
    }
  }
}
set around_nets [nets_crossing $block [dict values $pin_cells] $touched]
foreach name $around_nets {
  dict set touched $name 1
}
puts "ECO [llength $around_nets] base nets cross the [dict size $pin_cells] cells on rerouted nets"

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO [llength $added] cells added, [llength $moved] base cells moved, $fill_removed fill cells replaced,\
  $rerouted nets to route"

# GLOBAL ROUTE
if {$incremental_route && [catch {global_route -end_incremental -congestion_iterations $groute_congestion_iterations \
    -allow_congestion} message]} {
  puts "ECO global_route -end_incremental failed ($message): the whole design is routed globally"
  set incremental_route 0
}
if {!$incremental_route} {
  global_route -congestion_iterations $groute_congestion_iterations -allow_congestion
}
write_db $build_dir/eco_placed.odb
set lines [list "incremental_global_route $incremental_route" "cells_added [llength $added]" \
  "cells_moved [llength $moved]" "cells_resized $resized" "fill_replaced $fill_removed" "nets_rerouted $rerouted" \
  "nets_of_row_neighbours $neighbour_nets" "nets_crossing_new_cells [llength $crossing_nets]" \
  "nets_crossing_cells_on_rerouted_nets [llength $around_nets]"]
set file [open $build_dir/eco_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_summary eco_layout $start_ms [concat $lines [design_summary]]
exit
