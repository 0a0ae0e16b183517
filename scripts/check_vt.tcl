set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : "$build_dir/6_final.odb"}]
read_db $database

set block [ord::get_db_block]
set slvt_limit 0.32

# COUNT
# Fill, tap and decap cells carry no logic and are left out. Every other standard
# cell counts once, whatever its drive. The flavour is the master's suffix (_L, _R, _SL).
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set skipped [dict create]
set unknown {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr skipped [regsub {x?[0-9p]*b?_ASAP7_75t_.*$} $name {}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts "VT database $database"
puts [format "VT %-5s %8s %7s %10s %7s" flavor cells share "area um2" share]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  puts [format "VT %-5s %8d %6.2f%% %10.1f %6.2f%%" $label [dict get $counts $flavor] \
    [expr {$total ? 100.0 * [dict get $counts $flavor] / $total : 0}] [dict get $areas $flavor] \
    [expr {$total_area > 0 ? 100.0 * [dict get $areas $flavor] / $total_area : 0}]]
}
puts "VT $total standard cells counted; left out: [expr {[dict size $skipped] ? [join [lmap {kind count} $skipped {list $count $kind}] {, }] : "none present"}]"

if {[llength $unknown]} {
  puts "VT FAIL  [llength $unknown] cells of no known flavour: [join [lrange [lsort -unique $unknown] 0 9] {, }]"
  exit 1
}
if {$total == 0} {
  puts "VT FAIL  no standard cell in $database"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $slvt_limit} {
  puts [format "VT FAIL  SLVT share %.2f%% of cells is over the %.0f%% limit" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  exit 1
}
puts [format "VT PASS  SLVT share %.2f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
