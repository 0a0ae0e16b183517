set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/6_2_groute.odb
source [file join [file dirname [file normalize [info script]]] common.tcl]

# DETAILED ROUTE
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $num_threads}]
set_thread_count $route_threads
detailed_route -output_drc $build_dir/6_3_route.drc.rpt -output_maze $build_dir/6_3_route.maze.log \
  -droute_end_iter $detail_route_iterations -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# FILL
# Rows are filled once the wires are in. With the fill and decap cells in the database
# (234,000 with the taps), the router peaked at 37.4 GB (R17, 14 threads). Without them
# it read 33.1 GB over the same first two passes, with the same violation counts (R18,
# 8 threads). The cells hold only their rails and, in the decap cells, M1 shapes inside
# their own outline, and signal wires start at M2.
set fill_cells {}
foreach flavor $vt_flavors {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/6_3_route.antenna.rpt
set antenna_nets [ant::antenna_violation_count]
write_db $build_dir/6_3_route.odb
stage_done route $start_ms

# REPORTS
set lines [list "route_threads $route_threads" "router_violations $violations" "antenna_nets $antenna_nets"]
write_summary 6_3_route $start_ms [concat $lines [design_summary]]
