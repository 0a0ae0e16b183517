set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set view_dir $build_dir/views
file mkdir $view_dir

# One session writes the abstract, the netlist, the parasitics and the functional
# constraints, one the shift constraints, and one each corner's timing model.
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "netlist"}]
set corner_step [expr {$step ni {netlist shift}}]
if {$corner_step} {
  set stage_corners [list $step]
}
read_db $build_dir/6_final.odb
source [file join [file dirname [file normalize [info script]]] common.tcl]

if {$step eq "netlist"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  write_verilog -remove_cells [physical_only_masters] $view_dir/$design_name.v
  foreach spef [glob $build_dir/6_final.*.spef] {
    regexp {6_final\.(.*)\.spef$} $spef -> corner
    file copy -force $spef $view_dir/$design_name.$corner.spef
  }

  # PIN ORDER
  # One line a port: edge, name, layer and centre in um, each edge in order along it
  # (west and east from south to north, south and north from west to east)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
          [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set file [open $view_dir/$design_name.pins.txt w]
  foreach edge {west south east north} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      puts $file [format "%-6s %-16s %-4s %9.3f %9.3f" $edge $name $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  close $file
}

# CONSTRAINTS
# The hand-off constraints are the mode's own, written out with the port budgets tied
# to the register that this layout puts nearest the mean clock arrival
if {!$corner_step} {
  read_spef $build_dir/6_final.SS.spef
  set ::clock_tree_built 1
  set mode [expr {$step eq "netlist" ? "func" : "shift"}]
  source [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  write_sdc -no_timestamp $view_dir/$design_name.$mode.sdc
  stage_done views_$step $start_ms
  exit
}

# TIMING MODEL
# The model is written from the functional constraints without set_driving_cell, which
# the model would otherwise count into every arc from the clock port
set sdc_file [open $func_sdc r]
set model_sdc $view_dir/func_model.$step.sdc
set model_file [open $model_sdc w]
foreach line [split [read $sdc_file] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $model_file $line
  }
}
close $sdc_file
close $model_file

read_spef $build_dir/6_final.$step.spef
set ::clock_tree_built 1
source $model_sdc
read_spef $build_dir/6_final.$step.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$step -cell_name $design_name $view_dir/${design_name}_$step.lib
stage_done views_$step $start_ms
