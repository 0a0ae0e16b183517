set ::scan_block [ord::get_db_block]
set ::scan_chain_file [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}] scan_chains.txt]
set ::scan_core_chains 15
set ::scan_async_ports {core_rst_n reg_rst_n}

# CLOCK OF EACH FLOP
# Walk from a clock pin back through buffers, inverters and clock gates to the port.
# An odd number of inversions is kept in the result, so that it can be refused. The
# procedures share their tables through globals, because the stage may source this
# file inside a procedure.
set ::scan_clock_roots [dict create]

proc scan_clock_root {net} {
  global scan_clock_roots
  if {[dict exists $scan_clock_roots $net]} {
    return [dict get $scan_clock_roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* $master]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} continue
    set root [scan_clock_root [[lindex $inputs 0] getNet]]
    if {[regexp {^(CKINV|INV)} $master]} {
      set root [expr {[string match "!*" $root] ? [string range $root 1 end] : "!$root"}]
    }
  }
  dict set scan_clock_roots $net $root
  return $root
}

proc scan_flop_clock {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [scan_clock_root [$iterm getNet]]
    }
  }
  return ""
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D cone reaches a register or macro of another clock, or an asynchronous
# input, is the first stage of a synchronizer. Its output must feed the second stage
# alone, so no chain may end on it.
proc scan_first_stage {inst clock} {
  global scan_async_ports
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 5000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $scan_async_ports} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        if {[scan_flop_clock $driver] ne $clock} {
          return 1
        }
        continue
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return 0
}

# SYNCHRONIZER STAGES
# Every stage of a synchronizer but its last must feed the next stage alone. A flop whose
# D comes, through buffers and inverters only, from a first stage or from such a flop of
# its own clock is a later stage. R23's chain 0 ended on the second of three stages of
# u_core_access.u_load_req_sync, whose output then fed scan_out[0] too, and sign-off's
# crossings check failed. The last stage is taken in as well, which only keeps it from a
# chain's end.
proc scan_sync_stage {inst clock {depth 0}} {
  if {[scan_first_stage $inst $clock]} {
    return 1
  }
  if {$depth >= 3} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[scan_flop_clock $driver] eq $clock && [scan_sync_stage $driver $clock [expr {$depth + 1}]]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return 0
}

# ORDER
# One chain runs up the west half of its band in a serpentine and down the east half,
# so both ends lie at the south edge with the scan ports. The strip height balances
# the length across strips against the zigzag inside them.
proc scan_serpentine {flops upward} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $low, 1.0)}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set strips [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
  set rows [dict create]
  foreach flop $flops {
    set strip [expr {min($strips - 1, int(([lindex $flop 1] - $low) / $height * $strips))}]
    dict lappend rows $strip $flop
  }
  set order {}
  set eastward 1
  foreach strip [lsort -integer -[expr {$upward ? "increasing" : "decreasing"}] [dict keys $rows]] {
    lappend order {*}[lsort -real -index 0 -[expr {$eastward ? "increasing" : "decreasing"}] [dict get $rows $strip]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan_band_order {flops} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [scan_serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
    [scan_serpentine [lrange $flops $half end] 0]]
}

# CHAIN ENDS
# The nearest flop that is no synchronizer stage moves to the end of each chain
proc scan_end_rule {scan_chains} {
  set ordered {}
  foreach entry $scan_chains {
    lassign $entry clock flops
    set position [expr {[llength $flops] - 1}]
    while {$position >= 0 && [scan_sync_stage [lindex $flops $position 2] $clock]} {
      incr position -1
    }
    if {$position < 0} {
      error "SCAN every flop of a $clock chain is a synchronizer stage"
    }
    if {$position < [llength $flops] - 1} {
      puts "SCAN [string map {\\ {}} [[lindex $flops end 2] getName]] is a synchronizer stage:\
        [string map {\\ {}} [[lindex $flops $position 2] getName]] ends the chain instead"
    }
    set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
    lappend ordered [list $clock $flops]
  }
  return $ordered
}

# STITCH
# SDFH has only QN, so each SI takes the inverted state of the flop before it. Old SI
# and scan_out drivers (the ties) are removed once nothing reads them.
proc scan_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(TIELO|TIEHI|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

# A port buffer that the flow may have put on a scan port stays: the chain starts after
# the scan_in buffer and ends at the scan_out buffer's input
proc scan_buffer_input {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_through_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [scan_buffer_input [[lindex $loads 0] getInst]] ne "NULL"} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [scan_through_buffer [$iterm getNet]]
      }
    }
  }
  return $net
}

proc scan_port_sink {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [scan_buffer_input [$iterm getInst]]
      if {$buffer_input ne "NULL" && [llength [$net getITerms]] == 1} {
        return [scan_port_sink_input $buffer_input]
      }
    }
  }
  return $bterm
}

proc scan_port_sink_input {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer_input [scan_buffer_input [$driver getInst]]
        if {$buffer_input ne "NULL"} {
          return [scan_port_sink_input $buffer_input]
        }
      }
    }
  }
  return $iterm
}

proc scan_stitch_chains {scan_chains} {
  set chain_file [open $::scan_chain_file w]
  puts $chain_file "# chain position instance clock inversion"
  puts $chain_file "# inversion 1: the flop takes the complement of the bit shifted in at scan_in"
  puts $chain_file "# scan_out carries the last flop's QN, so a chain of odd length inverts end to end"
  set chain 0
  set total_length 0.0
  foreach entry $scan_chains {
    lassign $entry clock flops
    set scan_in [$::scan_block findBTerm "scan_in\[$chain\]"]
    set scan_out [$::scan_block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "SCAN no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [scan_through_buffer [$scan_in getNet]]
    set dead {}
    set length 0.0
    set position 0
    set last_x ""
    foreach flop $flops {
      lassign $flop x y inst
      set scan_input [$inst findITerm SI]
      lappend dead [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous

      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::scan_block scan_chain_${chain}_$position]
      }
      set previous [$output getNet]

      if {$last_x ne ""} {
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      set name [string map {\\ {}} [$inst getName]]
      puts $chain_file "$chain $position $name $clock [expr {$position % 2}]"
      incr position
    }
    set sink [scan_port_sink $scan_out]
    lappend dead [$sink getNet]
    $sink disconnect
    $sink connect $previous
    foreach net [lsort -unique $dead] {
      scan_remove_dead $net
    }

    set microns [expr {$length / [$::scan_block getDbUnitsPerMicron]}]
    set total_length [expr {$total_length + $microns}]
    puts [format "SCAN chain %2d %-8s %5d flops, %7.0f um, ends on %s" $chain $clock \
      [llength $flops] $microns [string map {\\ {}} [[lindex $flops end 2] getName]]]
    incr chain
  }
  close $chain_file
  puts [format "SCAN %d chains stitched, %.0f um between flops, order in %s" $chain $total_length $::scan_chain_file]
}
