# UNITS
# Sourced by flow/synth.tcl on the flat netlist, which has unit_report set. Every cell
# name still starts with its unit's instance path, because the synthesis script names
# each cell before it flattens the units. Cells outside the units are the top level.
set unit_names [dict create \
  u_ingress ingress \
  u_group_lookup group_lookup \
  u_expander expander \
  g_lane "lane FIFOs" \
  u_crossbar crossbar \
  g_bank banks \
  u_egress egress \
  u_reg_port reg_port \
  u_core_access core_access]

# COUNTS
# Each figure is {instances cells flops gates macros area}. Areas come from the
# Liberty attributes of the cell types. A type without one is a unit that is still a
# black box.
set figures [dict create]
foreach unit [concat [dict values $unit_names] [list "top level"]] {
  dict set figures $unit {0 0 0 0 0 0.0}
}
set seen_instances [dict create]
set black_boxes [dict create]
set stat_json [tee -q -s result.string stat -json yalu_mbu]
regexp {"num_cells_by_type": \{([^\}]*)\}} $stat_json -> by_type
foreach {match type} [regexp -all -inline -line {^\s+"\\?\\?([^"]+)": \d+,?$} $by_type] {
  set kind cell
  set area 0.0
  if {[string match fakeram* $type]} {
    set kind macro
  } elseif {[rtlil::has_attr -mod $type area]} {
    set area [rtlil::get_attr -mod -string $type area]
  } else {
    set kind black_box
  }
  foreach name [split [string trim [tee -q -s result.string select -list yalu_mbu/t:$type]] \n] {
    set name [string range $name [string length yalu_mbu/] end]
    set unit "top level"
    set instance ""
    if {[regexp {^((u_[a-z_]+|g_lane|g_bank)[^.]*)} $name -> instance prefix] && [dict exists $unit_names $prefix]} {
      set unit [dict get $unit_names $prefix]
    }
    lassign [dict get $figures $unit] instances cells flops gates macros unit_area
    if {$instance ne "" && ![dict exists $seen_instances $instance]} {
      dict set seen_instances $instance 1
      incr instances
    }
    if {$kind eq "macro"} {
      incr macros
    } elseif {$kind eq "black_box"} {
      dict set black_boxes $unit 1
    } else {
      incr cells
      if {[regexp {^(DFF|SDF)} $type]} {
        incr flops
      } elseif {[string match ICG* $type]} {
        incr gates
      }
    }
    set unit_area [expr {$unit_area + $area}]
    dict set figures $unit [list $instances $cells $flops $gates $macros $unit_area]
  }
}
dict set figures "top level" [lreplace [dict get $figures "top level"] 0 0 1]

# TABLE
set format "%-14s %9s %8s %7s %6s %7s %10s  %s"
set lines [list [format $format unit instances cells flops gates macros "area um2" ""]]
set total {0 0 0 0 0 0.0}
dict for {unit values} $figures {
  lassign $values instances cells flops gates macros area
  set note [expr {[dict exists $black_boxes $unit] ? "black box" : ""}]
  lappend lines [format $format $unit $instances $cells $flops $gates $macros [format %.1f $area] $note]
  for {set i 1} {$i < 6} {incr i} {
    lset total $i [expr {[lindex $total $i] + [lindex $values $i]}]
  }
}
lassign $total instances cells flops gates macros area
lappend lines [format $format total "" $cells $flops $gates $macros [format %.1f $area] ""]
lappend lines ""
lappend lines "cells: standard cells, macros apart (flops include the reset synchronizers' DFFASRHQNx1)"
lappend lines "gates: ICG cells; area: standard cells only, LVT, before scan"

set report [open $unit_report w]
puts $report [join $lines \n]
close $report
log [join $lines \n]
