set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]

# The stage runs as two sessions. Stitching edits the database behind the timer's
# back, and a timer that has seen the unstitched netlist (timing-driven global
# placement) then crashes in repair_design, so the second half starts afresh from
# the global placement checkpoint.
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]
if {$step ni {global detail}} {
  error "PLACE_STEP must be global or detail, not $step"
}
read_db $build_dir/[expr {$step eq "global" ? "4_pdn.odb" : "5_1_gplace.odb"}]
source [file join [file dirname [file normalize [info script]]] common.tcl]
read_sdc $func_sdc
constrain_eco_margin
set block [ord::get_db_block]
set_placement_padding -global -left $place_pad -right $place_pad

if {$step eq "global"} {

  # HIGH-FANOUT NETS
  # The resizer's Steiner trees grow with the square of the pin count, and a net with a
  # pin on every flop (scan_en, the synchronous reset) holds it for hours. Such nets
  # are split first into a tree of buffers, each driving a run of sinks in name order,
  # which keeps a unit's registers together; the placer then pulls each buffer to its
  # sinks, and the resizer sizes the tree.
  set split_master [[ord::get_db] findMaster $split_buffer]
  set split_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $split_threshold} continue
    set named {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend named [list [[$iterm getInst] getName] $iterm]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set clocked 1
        }
      }
    }
    if {$clocked || [llength $named] <= $split_threshold} continue
    set sinks [lmap sink [lsort -dictionary -index 0 $named] {lindex $sink 1}]
    set stem [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set level 0
    set leaves 0
    while {[llength $sinks] > $split_size} {
      set inputs {}
      for {set first 0} {$first < [llength $sinks]} {incr first $split_size} {
        set name split_${stem}_${level}_[expr {$first / $split_size}]
        set buffer [odb::dbInst_create $block $split_master $name]
        # An instance and a net may not share a name in the written Verilog
        set output [odb::dbNet_create $block ${name}_y]
        [$buffer findITerm Y] connect $output
        foreach iterm [lrange $sinks $first [expr {$first + $split_size - 1}]] {
          $iterm disconnect
          $iterm connect $output
        }
        lappend inputs [$buffer findITerm A]
        incr leaves
      }
      set sinks $inputs
      incr level
    }
    foreach iterm $sinks {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts "PLACE split [$net getName]: $leaves buffers in $level levels"
    incr split_count $leaves
  }
  puts "PLACE $split_count buffers added on high-fanout nets"

  # ZONES
  # Each bank's logic and its grant FIFO go into the channel between its two queue
  # macros, from its row up to the next row's macros or the north edge. The lane FIFOs,
  # the arbiters and the stage registers go into the lane column, and egress under the
  # keep-out. The crossbar's logic follows the registers that it feeds, and goes into the
  # lane column where none of its sinks has a zone. Held in the lane column, the grant
  # FIFOs' multiplexers sent every FIFO bit across the macros and back (R36: 18,696
  # overflowed edges at global route). Left outside every zone, the crossbar cells whose
  # sinks had none made global placement diverge (GPL-0307, R39).
  # The zones are found from the placed macros and the keep-out, and the members by
  # name. Every zone is one rectangle clear of macros and the keep-out: the placer sees
  # neither inside a region, and it spreads a region of several rectangles over their
  # bounding box (R32's first try put 5,755 egress cells in the keep-out).
  set core [$block getCoreArea]
  set queue_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $queue_pattern [$inst getName] -> bank half]} {
      dict set queue_boxes $bank $half [$inst getBBox]
    }
  }
  set keepout_boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set keepout_bottom [tcl::mathfunc::min {*}[lmap box $keepout_boxes {lindex $box 1}]]

  set zones {}
  dict for {bank halves} $queue_boxes {
    set west [dict get $halves 0]
    set east [dict get $halves 1]
    set y_max [expr {[dict exists $queue_boxes [expr {$bank + 2}]] ?
      [[dict get $queue_boxes [expr {$bank + 2}] 0] yMin] : [$core yMax]}]
    dict set zones bank_$bank [list [$west xMax] [$west yMin] [$east xMin] $y_max]
  }
  set column_0_east [[dict get $queue_boxes 0 1] xMax]
  set column_1_west [[dict get $queue_boxes 1 0] xMin]
  set column_1_east [[dict get $queue_boxes 1 1] xMax]
  dict set zones lanes [list $column_0_east [$core yMin] $column_1_west [$core yMax]]
  dict set zones egress [list $column_1_east [$core yMin] [$core xMax] $keepout_bottom]

  set zone_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_crossbar\.g_bank\\?\[[0-9]+\\?\]\.(stage|credits|u_arbiter|u_stage_gate)} $name]} {
      dict set zone_of $name lanes
    } elseif {[regexp {^(?:g_bank|u_crossbar\.g_bank)\\?\[([0-9]+)\\?\]\.} $name -> bank]} {
      dict set zone_of $name bank_$bank
    } elseif {[string match g_lane* $name]} {
      dict set zone_of $name lanes
    } elseif {[string match u_egress.* $name]} {
      dict set zone_of $name egress
    } elseif {[regexp {^u_(ingress|group_lookup|expander|reg_port|core_access|core_reset|reg_reset)\.} $name]} {
      dict set zone_of $name ""
    }
  }

  # Every other movable cell joins the zone of most of its sinks: the crossbar's logic
  # that of the stage or grant FIFO registers that it feeds, a split buffer the
  # zone of its run of registers (the leaves were made first, so the buffers above them
  # find their sinks assigned), a scan tie that of its flop. Ingress, lookup, the
  # expander and the register block stay free, west of bank column 0. In R32's first try
  # the 28,429 scan ties were free while tied to fenced flops, and the placer's free
  # cells never converged.
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set name [$inst getName]
    if {![dict exists $zone_of $name]} {
      set votes {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink_iterm [[$iterm getNet] getITerms] {
          set sink [[$sink_iterm getInst] getName]
          if {[$sink_iterm isInputSignal] && [dict exists $zone_of $sink]} {
            dict incr votes [dict get $zone_of $sink]
          }
        }
      }
      set zone ""
      if {[dict size $votes]} {
        set zone [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } elseif {[string match u_crossbar.* $name]} {
        set zone lanes
      }
      dict set zone_of $name $zone
    }
    if {[dict get $zone_of $name] ne ""} {
      dict lappend members [dict get $zone_of $name] $inst
    }
  }

  # GLOBAL PLACEMENT
  # Each zone is a fence region for the global placement alone, so that the repair
  # buffers and the legalizer later work as on an open floorplan. The placer counts a
  # placement blockage into every region unclipped (GPL-0301 at 2,047% in R18), so the
  # keep-out's blockage is taken off while it runs and put back after. The keep-out has
  # no rows, and the cells that fall into it are moved out below.
  set groups {}
  dict for {zone box} $zones {
    set region [odb::dbRegion_create $block $zone]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $zone]
    foreach inst [dict get $members $zone] {
      $group addInst $inst
    }
    lappend groups $group $region
    set rows 0.0
    lassign $box x1 y1 x2 y2
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
      set dy [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows + $dx * double($dy)}]
      }
    }
    set area 0.0
    foreach inst [dict get $members $zone] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    puts [format "PLACE zone %-8s %6d cells, %7.1f um2 in %7.1f um2 of rows (%.0f%%) in (%.1f %.1f) (%.1f %.1f)" \
      $zone [llength [dict get $members $zone]] [expr {$area / 1e6}] [expr {$rows / 1e6}] [expr {100 * $area / $rows}] \
      {*}[lmap value $box {expr {$value / 1000.0}}]]
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }

  # Each member starts from a random point of its zone, from a fixed seed
  global_placement -skip_nesterov_place
  expr {srand($zone_seed)}
  dict for {zone box} $zones {
    lassign $box x_min y_min x_max y_max
    foreach inst [dict get $members $zone] {
      set box [$inst getBBox]
      set x [expr {$x_min + int(rand() * max(0, $x_max - $x_min - [$box getDX]))}]
      set y [expr {$y_min + int(rand() * max(0, $y_max - $y_min - [$box getDY]))}]
      $inst setLocation $x $y
    }
  }
  if {$gpl_timing_driven} {
    global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
  } else {
    global_placement -skip_initial_place -routability_driven -density $place_density
  }

  foreach {group region} $groups {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach box $keepout_boxes {
    odb::dbBlockage_create $block {*}$box
  }

  # Buffers that the timing-driven repair adds late can stay where their Steiner
  # point fell, inside the keep-out. The routing channel west of the keep-out has no
  # rows either, and a cell left there lies more than the legalizer's reach (100 rows)
  # from a row: R20's first try failed legalization on an egress register at 137 um.
  # Every cell in the keep-out or its channel goes just south of the keep-out, into
  # the egress zone.
  set moved 0
  set channel [expr {round($keepout_channel * [$block getDbUnitsPerMicron])}]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    set x_min [expr {[$keepout xMin] - $channel}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {[$box xMax] <= $x_min || [$box yMax] <= [$keepout yMin] ||
          [$box xMin] >= [$keepout xMax] || [$box yMin] >= [$keepout yMax]} continue
      $inst setLocation [$box xMin] [expr {[$keepout yMin] - [$box getDY]}]
      incr moved
    }
  }
  puts "PLACE $moved cells moved out of the keep-out"
  write_db $build_dir/5_1_gplace.odb
  stage_done global_placement $start_ms
  exit
}

# SCAN CHAINS
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
} else {
  puts "PLACE flow/scan_stitch.tcl does not exist: the scan chains are NOT stitched"
}

# PORT BUFFERS
# Every data port meets one buffer at the edge. buffer_ports leaves out the inputs held
# by case analysis in the functional constraints (scan_mode), so any input whose net
# still reaches logic other than a single buffer gets one by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
  insert_buffer -buffer_cell $port_buffer -load_pins $pins -location $location \
    -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  puts "PLACE [$port getName] buffered by insert_buffer"
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design_all
detailed_placement

# SETUP REPAIR
# Placement parasitics at SS with ideal clocks. The passes are capped, because the
# tree and global routing change the slack again and the next repair follows them.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns -max_passes $place_repair_passes
detailed_placement
check_placement -verbose
write_db $build_dir/5_place.odb
stage_done place $start_ms

# REPORTS
estimate_parasitics -placement
set report_file $build_dir/5_place.timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
report_design_area

# LAYOUT PICTURE
# KLayout draws the outline, keep-out, macros with their pin edges and the cells
# coloured by unit from a plain list of boxes.
set boxes_file $build_dir/5_place.boxes.txt
set boxes [open $boxes_file w]
set die [$block getDieArea]
puts $boxes "outline - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "keepout - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $boxes "macro [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {![regexp {^(g_bank|g_lane|u_[a-z_]+)} [$inst getName] -> unit]} {
    set unit other
  }
  puts $boxes "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $boxes "pin - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes

set picture $build_dir/5_place.png
set script_file $build_dir/5_place.picture.py
set script [open $script_file w]
puts $script {
import pya
colors = {"outline": 0x909090, "keepout": 0xff3030, "macro": 0x585858, "pin_edge": 0xffd700, "pin": 0x00e5ff,
          "u_ingress": 0x1f77b4, "u_group_lookup": 0x17becf, "u_expander": 0xff7f0e, "g_lane": 0x2ca02c,
          "u_crossbar": 0xb5e61d, "g_bank": 0xd62728, "u_egress": 0x9467bd, "u_reg_port": 0x8c564b,
          "u_core_access": 0xe377c2, "other": 0x7f7f7f}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {}
def shapes(name):
    if name not in layers:
        layers[name] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
    return top.shapes(layers[name][1])
for line in open(boxes):
    kind, tag, x1, y1, x2, y2 = line.split()
    box = pya.Box(int(x1), int(y1), int(x2), int(y2))
    if kind == "cell":
        shapes(tag if tag in colors else "other").insert(box)
    elif kind == "macro":
        shapes("macro").insert(box)
        edge = pya.Box(box.left, box.bottom, box.left + 700, box.top) if tag == "R0" else pya.Box(box.right - 700, box.bottom, box.right, box.top)
        shapes("pin_edge").insert(edge)
    elif kind == "pin":
        shapes("pin").insert(box.enlarged(250, 250))
    else:
        shapes(kind).insert(box)
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.clear_layers()
units = [name for name in layers if name not in ("outline", "keepout", "macro", "pin_edge", "pin")]
for name in units + ["macro", "pin_edge", "keepout", "pin", "outline"]:
    if name not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % layers[name][0]
    node.fill_color = colors.get(name, colors["other"])
    node.frame_color = colors.get(name, colors["other"])
    node.dither_pattern = {"keepout": 5, "outline": 1}.get(name, 0)
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1040)
}
close $script
exec klayout -zz -r $script_file -rd boxes=$boxes_file -rd picture=$picture 2>@1
puts "PLACE layout picture $picture"
