source [file join [file dirname [file normalize [info script]]] config.tcl]

# Settings of the stages after placement stand in a file of their own, so that a change
# there redoes none of the earlier stages
source [file join [file dirname [file normalize [info script]]] back_config.tcl]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
file mkdir $build_dir
set_thread_count $num_threads

# LIBRARY EXCHANGE FORMAT
# Only the floorplan stage starts without a database. Later stages get the
# technology and cell abstracts from their checkpoint.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# LIBERTY
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM

proc read_cell_libraries {corner args} {
  global vt_flavors macro_masters lib_dir
  foreach flavor $vt_flavors {
    set tag ${flavor}VT
    read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty {*}$args $lib_dir/$master.lib
  }
}

# A stage that sets stage_corners before sourcing this file gets one scene for each
# corner, each with its own copy of the libraries. The macros' typical view goes into
# every scene, so their arcs are timed at each corner.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_cell_libraries $corner -corner $corner
  }
}

if {[info exists stage_corners]} {
  read_corner_libraries $stage_corners
} else {
  read_cell_libraries $lib_corner
}

# DESIGN SETTINGS
# These need a linked design: the floorplan stage calls the procedure after linking,
# and every later stage gets it here, after reading its checkpoint.
proc apply_design_settings {} {
  global dont_use_cells platform_dir signal_wire_rc clock_wire_rc upper_layer_resistance signal_layers clock_layers
  set_dont_use [get_lib_cells $dont_use_cells]

  # Parasitic estimates
  source $platform_dir/setRC.tcl
  lassign $signal_wire_rc resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  lassign $clock_wire_rc h_resistance h_capacitance v_resistance v_capacitance
  set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
}

if {[ord::get_db_block] ne "NULL"} {
  apply_design_settings
}

# HELPERS
proc stage_done {stage start_ms} {
  set seconds [expr {([clock milliseconds] - $start_ms) / 1000.0}]
  puts [format "STAGE %s done in %.1f s" $stage $seconds]
}

# Taps and fill, which the netlists leave out
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Figures for the run record. Slack is in picoseconds, one line for each corner.
proc timing_summary {} {
  set lines {}
  foreach scene [sta::scenes] {
    lappend lines [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $scene \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  lappend lines "setup_violating_endpoints [sta::endpoint_violation_count max]"
  lappend lines "hold_violating_endpoints [sta::endpoint_violation_count min]"
  return $lines
}

proc design_summary {} {
  set counts {CORE 0 CORE_WELLTAP 0 CORE_SPACER 0 BLOCK 0}
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getType]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  utl::redirectStringBegin
  report_design_area
  regexp {area ([0-9.]+) um\^2 ([0-9.]+)% utilization} [utl::redirectStringEnd] -> area utilization
  return [list "cells [dict get $counts CORE] buffers $buffers taps [dict get $counts CORE_WELLTAP] fill [dict get $counts CORE_SPACER] macros [dict get $counts BLOCK]" \
    "design_area_um2 $area utilization_pct $utilization"]
}

# Run time and peak memory head the stage's summary file
proc write_summary {stage start_ms lines} {
  global build_dir
  set status [open /proc/self/status r]
  regexp {VmHWM:\s+([0-9]+) kB} [read $status] -> peak_kb
  close $status
  set file [open $build_dir/$stage.summary.txt w]
  puts $file [format "run_time_s %.1f" [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
  puts $file [format "peak_memory_mb %.0f" [expr {$peak_kb / 1024.0}]]
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts "SUMMARY $build_dir/$stage.summary.txt"
}

# Clock arrivals at the sinks, in the libraries' picoseconds at the slowest loaded corner: the median
# and spread at free registers (on a tree buffer), at registers behind a clock gate, at
# the gates and at the macros, for each clock
proc clock_arrival_summary {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match ICG* [$master getName]]} {
        set kind gate
      } elseif {[$master isSequential]} {
        set driver [$net getFirstOutput]
        set kind [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? "gated" : "free"}]
      } else {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      dict lappend groups "[get_name [lindex $clocks 0]] $kind" $arrival
    }
  }
  set lines {}
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set count [llength $values]
    lappend lines [format "clock_arrival %s %s sinks %d min_ps %.1f median_ps %.1f max_ps %.1f" {*}$key $count \
      [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
  }
  return $lines
}

# Slew and capacitance repair over every net. The functional constraints hold scan_en
# and scan_mode by case analysis, and repair_design leaves nets at a constant alone: in
# R14 the scan_en tree kept 1.1 ns of slew at its far pins through every stage. The two
# are set free for the repair and held again after it.
proc repair_design_all {} {
  global repair_slew_margin repair_cap_margin
  set held [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $held
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  set_case_analysis 0 $held
}

# ECO MARGIN
# Paths through each bank's seal compare must meet the period less eco_seal_margin in the
# flow's repairs. The small-batch ECO puts a select behind the compare, and the margin
# keeps its delay off the base's slack. Sign-off reads the constraints without it.
proc constrain_eco_margin {} {
  global eco_seal_nets eco_seal_margin
  set nets [get_nets -quiet $eco_seal_nets]
  if {[llength $nets] != 8} {
    error "ECO margin: [llength $nets] seal compare nets match $eco_seal_nets, 8 expected"
  }
  set period [get_property [get_clocks core_clk] period]
  set_max_delay [expr {$period - $eco_seal_margin}] -through $nets
}

