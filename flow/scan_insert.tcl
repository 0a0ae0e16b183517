set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/2_floorplan.odb
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The kit's Liberty has no test cells, so OpenROAD's scan_replace cannot pair DFFHQN
# with SDFH. Each flop is rebuilt as the scan twin of the same drive and flavour.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# SWAP
set swapped [dict create]
set tie_index 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }

  # Each SI gets its own tie until the chains are stitched after global placement,
  # so the ties pull no flops together
  set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
  set tie_net [odb::dbNet_create $block scan_tie_$tie_index]
  incr tie_index
  [$tie findITerm L] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  dict incr swapped $master_name
}

# CHECK
# Only the reset synchronizers' first two stages may stay plain flops: that cell has
# an asynchronous clear and no scan twin.
set unswapped {}
set foreign {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend unswapped "[$inst getName] ($master_name)"
    if {![string match DFFASRHQNx1_* $master_name]} {
      lappend foreign [$inst getName]
    }
  }
}

set total 0
dict for {master_name count} $swapped {
  puts [format "SCAN %6d x %s" $count $master_name]
  incr total $count
}
puts "SCAN swapped $total flops, left [llength $unswapped] off the chains:"
foreach line $unswapped {
  puts "SCAN   $line"
}
if {[llength $foreign]} {
  error "SCAN flops without a scan twin: [join $foreign {, }]"
}

write_db $build_dir/3_scan.odb
stage_done scan $start_ms
