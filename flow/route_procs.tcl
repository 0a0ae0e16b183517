# Procedures shared by the stages that change a routed database: the timing ECO and the
# ECO revision's layout.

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

# ROW NEIGHBOURS
# Every placed cell within a site of one of the given cells in its row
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

# CLOCK NETS
# The names of the clock network's nets, from the clock ports through buffers, inverters
# and gates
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

# The wires of the named nets come off
proc strip_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# DETAILED ROUTE WITH RETRIES
# A pin that still finds no access point stops the router (DRT-1231). Its cell's row
# neighbours are then moved a site away from it, its own nets and theirs lose their
# wires, and the route runs again, at most detail_route_retries times. The error names
# the pin only in the log, so the router's output is copied to a file that is read back.
# Returns the number of retries.
proc route_with_retries {block route_log drc_report label} {
  global detail_route_iterations detail_route_retries groute_congestion_iterations
  set retries 0
  while 1 {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $drc_report \
                         -droute_end_iter $detail_route_iterations -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} break
    set file [open $route_log r]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $retries >= $detail_route_retries} {
      error "$label detailed route stopped: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "$label detailed route: $message at $pin, whose cell is not found"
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
    puts "$label retry $retries after $message at $pin: [llength $neighbours] neighbours moved,\
      [llength $names] nets lose their wires"
  }
  return $retries
}
