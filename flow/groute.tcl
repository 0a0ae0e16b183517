set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/6_1_cts.odb
set stage_corners {SS FF}
source [file join [file dirname [file normalize [info script]]] common.tcl]
estimate_parasitics -placement
set ::clock_tree_built 1
source $func_sdc
constrain_eco_margin

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set congestion_file $build_dir/6_2_groute.congestion.rpt
set congestion_args [list -congestion_iterations $groute_congestion_iterations]
if {$groute_allow_congestion} {
  lappend congestion_args -allow_congestion
}
if {[catch {global_route -congestion_report_file $congestion_file {*}$congestion_args -verbose} message]} {
  write_db $build_dir/6_2_groute_failed.odb
  error "GROUTE $message (congestion in $congestion_file, database in 6_2_groute_failed.odb)"
}

# REPAIR WITH GLOBAL ROUTES
# Long nets read far slower with the routed layers than with the placement estimate (a
# 370 ps stage on the synchronous reset tree in R14), so slew and timing are repaired
# again here, each followed by a legalization and an incremental route of what moved.
# Here every repeater that repair_design adds sends its nets back through the global
# router, so the slew and capacitance margins, which call for thousands of repeaters,
# held the repair for over 15 minutes before its first report (R19). The margins act at
# the tree stage, on placement parasitics, and this repair aims at the limits themselves.
estimate_parasitics -global_routing
set repair_slew_margin 0
set repair_cap_margin 0
repair_design_all
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_args
estimate_parasitics -global_routing
set before_repair [timing_summary]
set last_gasp [expr {$setup_last_gasp ? {} : {-skip_last_gasp}}]
repair_timing -setup -setup_margin $setup_margin -repair_tns $groute_setup_repair_tns -max_passes $setup_repair_passes \
  {*}$last_gasp -verbose

# HOLD
# The gate clones' nets take detours where the lane logic spills, and their registers
# clock later with global routes than the tree stage estimated: R19 met hold after the
# tree and read -73.6 ps at FF after the route, at lane FIFO scan inputs. A trial on
# R19's global route repaired the functional hold at both corners with 50 buffers in 29
# minutes, most of it the router following each buffer.
repair_timing -hold -hold_margin $groute_hold_margin -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file {*}$congestion_args
check_placement -verbose

# ANTENNAS
# The technology LEF has no antenna rules and the kit no diode cell: repair_antennas
# changes nothing (GRT-0246). The check runs all the same, for a kit that gains rules.
check_antennas -report_file $build_dir/6_2_groute.antenna.rpt
set antenna_nets [ant::antenna_violation_count]

write_guides $build_dir/6_2_groute.guide
write_db $build_dir/6_2_groute.odb
stage_done groute $start_ms

# REPORTS
estimate_parasitics -global_routing
set report_file $build_dir/6_2_groute.timing.rpt
report_clock_skew -setup -digits 1 > $report_file
report_clock_skew -hold -digits 1 >> $report_file
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
}

# The congestion report holds one marker for each congested edge of the routing grid
set markers 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file r]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
write_summary 6_2_groute $start_ms [concat [list "congestion_markers $markers" "antenna_nets $antenna_nets"] \
  [list "before_repair:"] $before_repair [list "after_repair:"] [timing_summary] [design_summary]]
