source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]

# Shifts between flops of different leaves, counted for the log
proc scan_leaf_crossings {flops} {
  set count 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set here [[[lindex $flops $index 2] findITerm CLK] getNet]
    set before [[[lindex $flops [expr {$index - 1}] 2] findITerm CLK] getNet]
    if {$here ne $before} {
      incr count
    }
  }
  return $count
}

# A leaf's flops in nearest-neighbour order, from the one nearest the end of the run before
proc scan_nearest_run {flops before} {
  if {[llength $before] == 0} {
    set x [lindex $flops 0 0]
    set y [lindex $flops 0 1]
  } else {
    lassign [lindex $before end] x y
  }
  set run {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set distance [expr {abs([lindex $flops $index 0] - $x) + abs([lindex $flops $index 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend run $flop
    lassign $flop x y
  }
  return $run
}

# CHAINS FROM PLACEMENT
# Each chain keeps the flops that placement gave it, so chain lengths and scan ports
# stay as they are. Only the order within a chain changes. The tree stage sources this
# file at its top level, so the work runs in a procedure that keeps its names apart.
proc scan_leaf_order {} {
  set scan_by_name [dict create]
  foreach inst [$::scan_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }

  set file [open $::scan_chain_file]
  set members [dict create]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line chain position name clock
    if {![dict exists $scan_by_name $name]} {
      error "SCAN $name of chain $chain is no scan flop of the database"
    }
    dict lappend members $chain [list $position [dict get $scan_by_name $name] $clock]
  }
  close $file
  if {[dict size $members] != $::scan_core_chains + 1} {
    error "SCAN $::scan_chain_file lists [dict size $members] chains, [expr {$::scan_core_chains + 1}] expected"
  }

  # LEAF ORDER
  # Flops that share a clock leaf net see almost the same clock, so a shift between them
  # needs no hold buffer. Each chain visits its leaves in the placement's serpentine order
  # of their centres and takes every flop of a leaf in one run.
  set scan_chains {}
  set crossings_before 0
  set crossings_after 0
  foreach chain [lsort -integer [dict keys $members]] {
    set flops {}
    set clock ""
    foreach entry [lsort -integer -index 0 [dict get $members $chain]] {
      lassign $entry position inst clock
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
    }
    incr crossings_before [scan_leaf_crossings $flops]

    set leaves [dict create]
    foreach flop $flops {
      dict lappend leaves [[[lindex $flop 2] findITerm CLK] getNet] $flop
    }
    set centres {}
    dict for {net group} $leaves {
      set x [expr {[tcl::mathop::+ 0 {*}[lmap flop $group {lindex $flop 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ 0 {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
      lappend centres [list $x $y $net]
    }
    set order {}
    set last {}
    foreach centre [scan_band_order $centres] {
      set last [scan_nearest_run [dict get $leaves [lindex $centre 2]] $last]
      lappend order {*}$last
    }
    incr crossings_after [scan_leaf_crossings $order]
    lappend scan_chains [list $clock $order]
  }

  scan_stitch_chains [scan_end_rule $scan_chains]
  puts "SCAN shifts between flops of different clock leaves: $crossings_before before, $crossings_after after the leaf order"
}

scan_leaf_order
