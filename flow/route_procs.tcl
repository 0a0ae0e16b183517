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
  set failed [catch {detailed_placement} message]
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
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

# NETS CROSSING CELLS
# The names of the nets, other than special nets and those in the skip dictionary, whose
# wires or vias on M1 and M2 overlap one of the given cells
proc nets_crossing {block cells skip} {
  set bucket_size [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set buckets [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
        dict lappend buckets "$bx $by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set low_layers {M1 M2 V1}
  set names {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $low_layers} continue
        } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bucket_size}]} {!$hit && $bx <= $x2 / $bucket_size} {incr bx} {
          for {set by [expr {$y1 / $bucket_size}]} {!$hit && $by <= $y2 / $bucket_size} {incr by} {
            if {![dict exists $buckets "$bx $by"]} continue
            foreach box [dict get $buckets "$bx $by"] {
              lassign $box cx1 cy1 cx2 cy2
              if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend names [$net getName]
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
# A pin that still finds no access point stops the router (DRT-1231). With move_neighbours
# set, its cell's row neighbours are then moved a site away from it, and its own nets and
# theirs lose their wires; without it no cell moves and every signal net loses its wires
# but keeps its guides, so that the block is routed again as a whole (on R16's ECO route,
# stripping the blocked cell's nets, its neighbours' and the nets crossing it did not give
# the pin an access point). The route then runs again, at most detail_route_retries
# times. The error names
# the pin only in the log, so the router's output is copied to a file that is read back.
# Returns the number of retries.
proc route_with_retries {block route_log drc_report label move_neighbours} {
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
    set names {}
    if {$move_neighbours} {
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      lassign [$inst getLocation] inst_x inst_y
      global_route -start_incremental
      foreach cell $neighbours {
        lassign [$cell getLocation] x y
        $cell setLocation [expr {$x < $inst_x ? $x - 2 * $site_width : $x + 2 * $site_width}] $y
      }
      legalize_only $block $neighbours $neighbours
      global_route -end_incremental -congestion_iterations $groute_congestion_iterations -allow_congestion
    } else {
      # Every signal net loses its wires and keeps its guides, so the route of the whole
      # block starts again from the global route
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          lappend names [$net getName]
        }
      }
    }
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
    puts "$label retry $retries after $message at $pin: [expr {$move_neighbours ? "[llength $neighbours]\
      neighbours moved" : "no cell moved"}], [llength $names] nets lose their wires"
  }
  return $retries
}
