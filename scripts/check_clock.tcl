# BUDGETS
# Insertion delay and skew limits in ps for each clock and corner, the same in both
# modes. A macro clock pin must stand within the offset of its clock's register median.
set budgets {
  core_clk {
    SS {insertion 500 skew 80 macro_offset 40}
    TT {insertion 420 skew 70 macro_offset 40}
    FF {insertion 360 skew 60 macro_offset 40}
  }
  reg_clk {
    SS {insertion 200 skew 30 macro_offset 40}
    TT {insertion 160 skew 30 macro_offset 40}
    FF {insertion 130 skew 30 macro_offset 40}
  }
}
set corners {SS TT FF}
set modes {func shift}

# Clock slew at every pin of the clock network (tree buffers, gates, sinks) in ps, at
# the typical corner as sign-off judges it. The other corners are reported.
set slew_limit 60
set slew_corner TT

set gate_pattern {ICG*}
set worst_count 3
set run_limit_s 1800

set script [file normalize [info script]]
set flow_dir [file join [file dirname [file dirname $script]] flow]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : [file rootname $database]}]
set out_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "$build_dir/checks/clock"}]
set session_dir $out_dir/sessions

# SESSION
# One mode at one corner: only that corner's libraries and parasitics are loaded, so
# no delay of another corner can leak into the figures. Every sink's worst rising
# arrival from its clock's source port goes into a table for the summary below.
proc measure {mode corner} {
  global database parasitics flow_dir session_dir gate_pattern
  set spef $parasitics.$corner.spef
  foreach file [list $database $spef] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $database
  uplevel #0 [list set stage_corners [list $corner]]
  uplevel #0 [list source $flow_dir/common.tcl]
  set ::clock_tree_built 1
  uplevel #0 [list source [expr {$mode eq "func" ? $::func_sdc : $::shift_sdc}]]

  # The constraints set port loads, which the timer only takes into account for
  # parasitics read after them
  read_spef -corner $corner $spef

  # Source ports of every clock
  set source_clock [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set source_clock [get_full_name $source] [get_name $clock]
    }
  }

  set block_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set block_masters [[$inst getMaster] getName] 1
    }
  }

  # SINKS
  # Clock gates are not sinks: the registers behind them are, through the gate
  set rows {}
  set unclocked {}
  set falling_only {}
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match $gate_pattern $cell]} continue
    set kind [expr {[dict exists $block_masters $cell] ? "macro" : "register"}]
    set sink [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      lappend unclocked $sink
      continue
    }

    # Worst rising arrival of each clock, less the edge's arrival at the source port
    set worst [dict create]
    foreach vertex [$pin vertices] {
      set iterator [$vertex path_iterator rise max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set start [$path start_path]
        set start_pin [get_full_name [$start pin]]
        if {![dict exists $source_clock $start_pin]} continue
        set clock [dict get $source_clock $start_pin]
        set insertion [expr {1e12 * ([$path arrival] - [$start arrival])}]
        if {![dict exists $worst $clock] || $insertion > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $insertion $path]
        }
      }
      $iterator finish
    }

    # A clock gate whose conditional arcs are resolved by case analysis can pass the
    # falling edge alone, which leaves the register without a rising clock
    foreach clock $clocks {
      if {![dict exists $worst $clock]} {
        lappend falling_only "$sink ($clock)"
        continue
      }
      lassign [dict get $worst $clock] insertion path
      set gate ""
      foreach path_pin [$path pins] {
        dict set clock_pins [get_full_name $path_pin] [$path_pin is_driver]
        set path_inst [$path_pin instance]
        if {$gate eq "" && $path_inst ne "NULL" && ![$path_pin is_top_level_port] &&
            [string match $gate_pattern [get_property $path_inst ref_name]]} {
          set gate [get_full_name $path_inst]
        }
      }
      lappend rows [list $clock $kind $sink $cell $gate [format %.2f $insertion]]
    }
  }

  # SLEW
  # Rising and falling transitions at every pin on the sinks' clock paths
  set slews {}
  foreach name [dict keys $clock_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "no $property at $name"
      }
      set worst [expr {max($worst, $value)}]
    }
    lappend slews [list $name [format %.2f $worst]]
  }
  if {![llength $slews]} {
    error "no clock pin slew measured"
  }

  # PARASITICS
  # The timer lists drivers whose nets have no parasitics or miss some loads. Any of
  # them in the clock tree makes the figures meaningless.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[dict exists $clock_pins $name] && [dict get $clock_pins $name]} {
      lappend bare $name
    }
  }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation summary"
  }

  set file [open $session_dir/$mode.$corner.csv w]
  puts $file "mode,corner,clock,kind,sink,cell,gate,insertion_ps"
  foreach row $rows {
    puts $file [join [concat $mode $corner [lmap field $row {csv_field $field}]] ,]
  }
  close $file

  set file [open $session_dir/$mode.$corner.status w]
  puts $file [list rows $rows unclocked $unclocked falling_only $falling_only bare_clock_drivers $bare \
    unannotated_drivers $unannotated slews $slews]
  close $file
}

proc csv_field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) mode corner
  if {[catch {measure $mode $corner} message]} {
    puts "CLOCK FAIL $corner $mode: $message"
    exit 1
  }
  exit 0
}

# SESSIONS
# Every mode and corner in an openroad session of its own, as many at once as the
# thread budget allows, each on one thread
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set start_ms [clock milliseconds]
file delete -force $session_dir $out_dir/arrivals.csv
file mkdir $session_dir
puts "CLOCK database $database, parasitics $parasitics.{[join $corners ,]}.spef"

set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue [list $mode $corner]
  }
}
set running [dict create]
set failures {}

proc session_output {channel session} {
  global running failures session_dir
  lassign $session mode corner
  set log $session_dir/$mode.$corner.log
  set file [open $log a]
  puts -nonewline $file [read $channel]
  close $file
  if {![eof $channel]} return

  fconfigure $channel -blocking 1
  if {[catch {close $channel} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    set reason ""
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[string match "CLOCK FAIL *" $line]} {
        set reason " ([string range $line [string length "CLOCK FAIL $corner $mode: "] end])"
      }
    }
    close $file
    lappend failures "$corner $mode: the session stopped with exit $code$reason, see $log"
  }
  dict unset running $channel
  set ::session_event 1
}

proc start_session {session} {
  global script session_dir running
  lassign $session mode corner
  close [open $session_dir/$mode.$corner.log w]
  set command [list env CLOCK_SESSION=$session NUM_THREADS=1 openroad -exit -no_init -threads 1 $script 2>@1]
  set channel [open |$command r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list session_output $channel $session]
  dict set running $channel $session
}

# A hung session is stopped by its own process id
set deadline [expr {[clock milliseconds] + 1000 * $run_limit_s}]
while {[llength $queue] || [dict size $running]} {
  while {[llength $queue] && [dict size $running] < $threads} {
    start_session [lindex $queue 0]
    set queue [lrange $queue 1 end]
  }
  set timer [after 10000 {set ::session_event 0}]
  vwait ::session_event
  after cancel $timer
  if {[clock milliseconds] > $deadline} {
    dict for {channel session} $running {
      foreach id [pid $channel] {
        catch {exec kill $id}
      }
      lappend failures "[lindex $session 1] [lindex $session 0]: the session was stopped at the run limit of $run_limit_s s"
      catch {close $channel}
    }
    set running [dict create]
    set queue {}
  }
}
set session_s [expr {([clock milliseconds] - $start_ms) / 1000.0}]

# SUMMARY
proc median {values} {
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc sink_list {pairs} {
  join [lmap pair $pairs {format "%s %.1f" {*}$pair}] ", "
}

# A miss listed in signoff/pending under clock-ITEM, the project's key for an item of this
# check (skew/CLOCK/CORNER/MODE, macro/CLOCK/CORNER/MODE or slew/CORNER/MODE), is reported
# as open and does not fail the check
set pending_items {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] \n] {
    if {[regexp {^clock-(\S+)\s} $line -> item]} {
      lappend pending_items $item
    }
  }
  close $pending_file
}
set opens {}

proc fail_unless_pending {item message} {
  global pending_items opens fails
  if {$item in $pending_items} {
    lappend opens "$message (listed in signoff/pending as clock-$item)"
  } else {
    lappend fails $message
  }
}

set fails $failures
set merged [open $out_dir/arrivals.csv w]
puts $merged "mode,corner,clock,kind,sink,cell,gate,insertion_ps"
puts [format "CLOCK %-8s %-6s %-5s %-9s %6s %8s %8s %8s %8s" clock corner mode group sinks "min" median "max" skew]
foreach mode $modes {
  foreach corner $corners {
    set csv $session_dir/$mode.$corner.csv
    set status_file $session_dir/$mode.$corner.status
    if {![file readable $csv] || ![file readable $status_file]} {
      lappend fails "$corner $mode: no results from the session, see $session_dir/$mode.$corner.log"
      continue
    }
    set file [open $status_file]
    set status [read $file]
    close $file
    set keys {rows unclocked falling_only bare_clock_drivers unannotated_drivers slews}
    if {[catch {dict size $status}] || [llength [lmap key $keys {expr {[dict exists $status $key] ? [continue] : $key}}]]} {
      lappend fails "$corner $mode: cannot read $status_file"
      continue
    }
    set file [open $csv]
    gets $file
    puts -nonewline $merged [read $file]
    close $file
    if {[llength [dict get $status unclocked]]} {
      set names [dict get $status unclocked]
      lappend fails "$corner $mode: [llength $names] sinks have no clock arrival: [join [lrange $names 0 4] {, }]"
    }
    if {[llength [dict get $status falling_only]]} {
      set names [dict get $status falling_only]
      lappend fails "$corner $mode: [llength $names] sinks have no rising clock arrival, only a falling one: [join [lrange $names 0 4] {, }]"
    }
    if {[llength [dict get $status bare_clock_drivers]]} {
      set names [dict get $status bare_clock_drivers]
      lappend fails "$corner $mode: [llength $names] clock nets lack parasitics: [join [lrange $names 0 4] {, }]"
    }

    # Clock slew
    set slews [lsort -real -decreasing -index 1 [dict get $status slews]]
    set over [lmap pair $slews {expr {[lindex $pair 1] > $slew_limit ? [lindex $pair 0] : [continue]}}]
    puts [format "CLOCK slew %-6s %-5s %d clock pins, worst %.1f ps at %s, %d over %g ps" $corner $mode \
      [llength $slews] [lindex $slews 0 1] [lindex $slews 0 0] [llength $over] $slew_limit]
    if {$corner eq $slew_corner && [llength $over]} {
      fail_unless_pending slew/$corner/$mode [format "%s %s: %d clock pins over the %g ps slew limit, worst %.1f ps at %s" \
        $corner $mode [llength $over] $slew_limit [lindex $slews 0 1] [lindex $slews 0 0]]
    }

    # Sinks by clock
    set sinks [dict create]
    foreach clock [dict keys $budgets] {
      dict set sinks $clock {}
    }
    foreach row [dict get $status rows] {
      lassign $row clock kind sink cell gate insertion
      dict lappend sinks $clock [list $kind $sink $gate $insertion]
    }

    dict for {clock entries} $sinks {
      set tag "$clock $corner $mode"
      if {![dict exists $budgets $clock]} {
        lappend fails "$tag: the clock has no budget"
        continue
      }
      if {![dict exists $budgets $clock $corner]} {
        lappend fails "$tag: the clock has no budget at this corner"
        continue
      }
      set budget [dict get $budgets $clock $corner]
      if {![llength $entries]} {
        lappend fails "$tag: no sinks"
        continue
      }

      set all [lsort -real -index 1 [lmap entry $entries {list [lindex $entry 1] [lindex $entry 3]}]]
      set values [lmap pair $all {lindex $pair 1}]
      set registers {}
      set macro_pairs {}
      set gates {}
      set gated 0
      foreach entry $entries {
        lassign $entry kind sink gate insertion
        if {$kind eq "macro"} {
          lappend macro_pairs [list $sink $insertion]
        } else {
          lappend registers $insertion
        }
        if {$gate ne ""} {
          lappend gates $gate
          incr gated
        }
      }
      set registers [lsort -real $registers]
      set macro_pairs [lsort -real -index 1 $macro_pairs]
      set gates [lsort -unique $gates]

      set low [lindex $values 0]
      set high [lindex $values end]
      set skew [expr {$high - $low}]
      puts [format "CLOCK %-8s %-6s %-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $mode all \
        [llength $values] $low [median $values] $high $skew]
      if {[llength $registers]} {
        puts [format "CLOCK %-8s %-6s %-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $mode registers \
          [llength $registers] [lindex $registers 0] [median $registers] [lindex $registers end] \
          [expr {[lindex $registers end] - [lindex $registers 0]}]]
      }
      if {[llength $macro_pairs]} {
        set macro_values [lmap pair $macro_pairs {lindex $pair 1}]
        puts [format "CLOCK %-8s %-6s %-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $mode macros \
          [llength $macro_values] [lindex $macro_values 0] [median $macro_values] [lindex $macro_values end] \
          [expr {[lindex $macro_values end] - [lindex $macro_values 0]}]]
      }
      puts "CLOCK $tag: $gated registers behind [llength $gates] clock gates"
      puts "CLOCK $tag: latest [sink_list [lrange [lreverse $all] 0 $worst_count-1]]"
      puts "CLOCK $tag: earliest [sink_list [lrange $all 0 $worst_count-1]]"

      set limit [dict get $budget insertion]
      if {$high > $limit} {
        lappend fails [format "%s: insertion delay %.1f ps over the %g ps budget at %s" $tag $high $limit [lindex $all end 0]]
      }
      set limit [dict get $budget skew]
      if {$skew > $limit} {
        fail_unless_pending skew/$clock/$corner/$mode [format "%s: skew %.1f ps over the %g ps budget (%s %.1f, %s %.1f)" $tag $skew $limit \
          [lindex $all end 0] $high [lindex $all 0 0] $low]
      }

      # Macro pins against the register median
      if {[llength $macro_pairs]} {
        set limit [dict get $budget macro_offset]
        if {![llength $registers]} {
          lappend fails "$tag: macros but no registers to compare them with"
          continue
        }
        set center [median $registers]
        set offsets [lsort -real -index 1 [lmap pair $macro_pairs {list [lindex $pair 0] [expr {[lindex $pair 1] - $center}]}]]
        puts [format "CLOCK %s: macro offset from the register median %.1f ps: %+.1f to %+.1f ps (%s, %s)" $tag $center \
          [lindex $offsets 0 1] [lindex $offsets end 1] [lindex $offsets 0 0] [lindex $offsets end 0]]
        foreach pair $offsets {
          if {abs([lindex $pair 1]) > $limit} {
            fail_unless_pending macro/$clock/$corner/$mode \
              [format "%s: macro %s offset %+.1f ps from the register median, over +-%g ps" $tag {*}$pair $limit]
          }
        }
      }
    }
  }
}
close $merged

puts [format "CLOCK %d sessions in %.0f s, arrivals in %s" [expr {[llength $modes] * [llength $corners]}] $session_s $out_dir/arrivals.csv]
foreach open $opens {
  puts "CHECK open  $open"
}
if {[llength $fails]} {
  foreach fail $fails {
    puts "CLOCK FAIL $fail"
  }
  exit 1
}
if {[llength $opens]} {
  puts "CLOCK OPEN [llength $opens] listed misses, every other item within its budget"
  exit 0
}
puts "CLOCK PASS every clock within its insertion, skew, macro and slew budgets"
