set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]

# The stage runs as three sessions: the final database and its parasitics, then the
# reports of each mode in a session of its own, because the port budgets that one
# mode's constraints tie to a register cannot be replaced by another mode's.
set step [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "extract"}]
if {$step ni {extract func shift}} {
  error "FINISH_STEP must be extract, func or shift, not $step"
}
set corners {SS FF}

if {$step eq "extract"} {
  read_db $build_dir/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_4_timing_shift"}].odb
  source [file join [file dirname [file normalize [info script]]] common.tcl]

  # FINAL DATABASE
  # Written before extraction, which drops the router's patches from the database
  global_connect
  check_placement -verbose
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

  # PARASITICS
  # The platform's rules hold one model, so each corner's file holds the same extraction.
  # The typical corner's file serves the hand-off views.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner $extraction_corners {
    file delete $build_dir/6_final.$corner.spef
    write_spef $build_dir/6_final.$corner.spef
    if {![file exists $build_dir/6_final.$corner.spef]} {
      error "FINISH no parasitics written for $corner"
    }
  }
  stage_done finish $start_ms
  write_summary 6_final $start_ms [design_summary]
  exit
}

# TIMING
# Each corner reads its own parasitics. The constraints set port loads, which the timer
# takes into account only when the parasitics are read after them, so they are read
# once more.
read_db $build_dir/6_final.odb
set stage_corners $corners
source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.$corner.spef
}
set ::clock_tree_built 1
source [expr {$step eq "func" ? $func_sdc : $shift_sdc}]
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.$corner.spef
}
report_parasitic_annotation

set report_file $build_dir/6_final.$step.timing.rpt
report_clock_skew -setup -digits 1 > $report_file
report_clock_skew -hold -digits 1 >> $report_file
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build_dir/6_final.$step.electrical.rpt
set lines [timing_summary]
lappend lines "max_slew_violations [sta::max_slew_violation_count] max_capacitance_violations [sta::max_capacitance_violation_count] max_fanout_violations [sta::max_fanout_violation_count]"
puts "FINISH $step:\n[join $lines \n]"
stage_done finish_$step $start_ms
write_summary 6_final.$step $start_ms $lines
