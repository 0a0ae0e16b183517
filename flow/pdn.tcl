set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/3_scan.odb
source [file join [file dirname [file normalize [info script]]] common.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps over the standard cells, and a mesh on M8 and M9
# that the bumps feed from above. M6 and M7 carry no straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch_m8 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch_m9 -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $rail_cut_pitch
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# MACRO GRID
# M5 straps across each macro's M4 supply pins, tied up to the M8 mesh with short
# stacks that leave M6 open over the macro.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macro -layer $strap_layer -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro -layers [list M4 $strap_layer]
add_pdn_connect -grid macro -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch -max_rows $macro_stack_rows

pdngen

# DUPLICATE STACKS
# Where a core strap on M5 ends under an M8 strap at a macro grid's edge, both grids
# put a via stack on the same crossing: the core grid's of three rows and the macro
# grid's of two, at the same 78 nm pitch but 39 nm apart in phase, so that their V5, V6
# and V7 cuts stand 30 to 40 nm apart (V5.S, V6.S and V7.S; sign-off's drc on R42's
# base found eight markers of each at one such crossing). Of two stacks of one net whose
# cut layers overlap, the one with fewer cuts goes; the other joins the same shapes.
proc remove_duplicate_stacks {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    array unset stacks
    array unset cuts
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set cut ""
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            set cut [$layer getName]
            lappend cuts($box) $via_box
          }
        }
        if {$cut eq ""} continue
        lappend stacks($cut) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [llength $cuts($box)] $box]
      }
    }
    foreach cut [array names stacks] {
      set list [lsort -integer -index 0 $stacks($cut)]
      set count [llength $list]
      set gone {}
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $list $i] ax0 ay0 ax1 ay1 an abox
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $list $j] bx0 by0 bx1 by1 bn bbox
          if {$bx0 > $ax1} break
          if {$by0 > $ay1 || $by1 < $ay0} continue
          lappend gone [expr {$an < $bn ? $abox : $bbox}]
        }
      }
      foreach box [lsort -unique $gone] {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "PDN duplicate via stacks removed: $removed"
  return $removed
}
remove_duplicate_stacks

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/4_pdn.odb
stage_done pdn $start_ms
