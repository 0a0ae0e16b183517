set start_ms [clock milliseconds]
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_verilog $build_dir/1_synth.v
link_design $design_name

# SYNTHESIS BUFFERS
# ABC buffers a high-fanout net as a series chain of BUFx2 (five in a row on a bank's
# slot bits in the first placements). Every synthesis buffer goes before the outline is
# sized, and repair_design builds balanced trees once the cells are placed.
set buffers_before [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]
remove_buffers
set buffers_after [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]
puts "FLOORPLAN synthesis buffers removed: [expr {$buffers_before - $buffers_after}] of $buffers_before"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# CELL AREA
# The scan stage swaps every plain flop for its scan twin after this stage, so the
# outline is sized for the scan netlist: each such flop counts at the area of SDFx1.
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
set cell_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])Q[N]?x[0-9]+_ASAP7_75t_(.*)$} [$master getName] -> edge flavor]} {
    set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$flavor]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}
set planned_area [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "FLOORPLAN cells %d, area %.1f um2, %d flops to scan (+%.1f um2)" \
  $cell_count $cell_area $flop_count $scan_growth]
puts [format "FLOORPLAN macros %d, area %.1f um2" [llength $macros] $macro_area]

# OUTLINE
# The core height steps by the macro grid. At each step the columns are laid out west
# to east and the keep-out takes the egress zone's width, and the first outline at or
# under the target utilization is taken. Macro widths are fixed, and the channels
# share what the outline gives beyond the plan's budget, in proportion to their widths.
set macro_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set adjacency_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set channels [list $expander_channel $transport_band $bank_channel $lane_column $bank_channel $egress_zone]
set channel_total [expr [join $channels +]]
set adjacency_pitch [expr {$macro_step_y * ceil($adjacency_height / $macro_step_y)}]
set adjacency_stack [expr {$adjacency_pitch + $adjacency_height + $macro_step_y}]
set core_height [expr {$macro_step_y * ceil(($adjacency_stack + $min_ingress_height) / $macro_step_y)}]

# From RTL freeze the core height is a setting, and only the utilization is computed
set outline_frozen [info exists frozen_core_height]
if {$outline_frozen} {
  set core_height $frozen_core_height
}
while 1 {
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_width [snap [expr {$aspect_ratio * $die_height - 2 * $core_margin}] $macro_step_x]
  set die_width [expr {$core_width + 2 * $core_margin}]

  set scale [expr {($core_width - 6 * $macro_width) / $channel_total}]
  foreach name {expander band channel_0 lane channel_1 egress} planned $channels {
    set width($name) [snap_down [expr {$planned * $scale}] $macro_step_x]
  }
  set x $core_margin
  set column(adjacency_west) $x
  set column(adjacency_east) [snap_up [expr {$x + $macro_width + $width(expander)}] $macro_step_x]
  set column(bank_0) [snap_up [expr {$column(adjacency_east) + $macro_width + $width(band)}] $macro_step_x]
  set column(bank_0_east) [snap_up [expr {$column(bank_0) + $macro_width + $width(channel_0)}] $macro_step_x]
  set column(bank_1) [snap_up [expr {$column(bank_0_east) + $macro_width + $width(lane)}] $macro_step_x]
  set column(bank_1_east) [snap_up [expr {$column(bank_1) + $macro_width + $width(channel_1)}] $macro_step_x]
  set column(egress) [expr {$column(bank_1_east) + $macro_width}]
  set keepout_left [snap [expr {$column(egress) + $keepout_gap}] $macro_step_x]
  set keepout_width [expr {$die_width - $keepout_left}]
  set keepout_height [snap [expr {$keepout_fraction * $die_width * $die_height / $keepout_width}] $macro_step_y]
  set keepout_left [snap [expr {$column(egress) + $keepout_channel}] $macro_step_x]
  set keepout_width [expr {$die_width - $keepout_left}]
  set keepout_core_area [expr {($keepout_width - $core_margin) * ($keepout_height - $core_margin)}]
  set utilization [expr {$planned_area / ($core_width * $core_height - $keepout_core_area)}]
  if {$outline_frozen || $utilization <= $target_utilization} {
    break
  }
  set core_height [expr {$core_height + $macro_step_y}]
}

if {$outline_frozen} {
  lassign $frozen_keepout_origin keepout_left keepout_bottom
  set keepout_width [expr {$die_width - $keepout_left}]
  set keepout_height [expr {$die_height - $keepout_bottom}]
  set keepout_core_area [expr {($keepout_width - $core_margin) * ($keepout_height - $core_margin)}]
  set utilization [expr {$planned_area / ($core_width * $core_height - $keepout_core_area)}]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set keepout_bottom [expr {$die_height - $keepout_height}]
set adjacency_top [expr {$core_bottom + [snap_down [expr {$core_height - $adjacency_height}] $macro_step_y]}]

puts [format "FLOORPLAN die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "FLOORPLAN keep-out %.3f x %.3f um at (%.3f, %.3f), %.1f%% of the outline" \
  $keepout_width $keepout_height $keepout_left $keepout_bottom \
  [expr {100.0 * $keepout_width * $keepout_height / ($die_width * $die_height)}]]
puts [format "FLOORPLAN utilization (cells + scan + macros) / (core - keep-out) = %.1f / %.1f = %.2f%%" \
  $planned_area [expr {$core_width * $core_height - $keepout_core_area}] [expr {100.0 * $utilization}]]
puts [format "FLOORPLAN columns: adjacency %.3f and %.3f, bank 0 at %.3f, bank 1 at %.3f, egress from %.3f" \
  $column(adjacency_west) $column(adjacency_east) $column(bank_0) $column(bank_1) $column(egress)]
puts [format "FLOORPLAN channels: expander %.3f, band %.3f, bank %.3f and %.3f, lane %.3f, egress %.3f um" \
  [expr {$column(adjacency_east) - $column(adjacency_west) - $macro_width}] \
  [expr {$column(bank_0) - $column(adjacency_east) - $macro_width}] \
  [expr {$column(bank_0_east) - $column(bank_0) - $macro_width}] \
  [expr {$column(bank_1_east) - $column(bank_1) - $macro_width}] \
  [expr {$column(bank_1) - $column(bank_0_east) - $macro_width}] \
  [expr {$core_right - $column(egress)}]]
if {$width(channel_0) < $min_bank_channel || $width(channel_1) < $min_bank_channel} {
  error "FLOORPLAN bank channel under $min_bank_channel um: outline too narrow"
}
if {$keepout_left < $column(egress) + $keepout_channel - 1e-6} {
  error "FLOORPLAN keep-out less than $keepout_channel um east of bank column 1"
}
set queue_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
if {$core_bottom + ($bank_rows - 1) * $bank_row_pitch + $queue_height > $core_top - $macro_edge_clearance} {
  error "FLOORPLAN top bank row less than $macro_edge_clearance um under the north edge"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
apply_design_settings

# MACROS
proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "FLOORPLAN macro %-45s %-16s %s at (%.3f, %.3f)" \
    [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set placed 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp $adjacency_pattern $name -> index]} {
    # Adjacency stack flush with the north edge, pins facing the expander channel
    set y [expr {$adjacency_top - ($index % 2 ? 0 : $adjacency_pitch)}]
    if {$index < 2} {
      place_macro_at $inst $column(adjacency_west) $y MY
    } else {
      place_macro_at $inst $column(adjacency_east) $y R0
    }
    incr placed
  } elseif {$master eq "fakeram_256x64" && [regexp $table_pattern $name]} {
    # Group table at the foot of the transport band, pins facing west
    place_macro_at $inst [snap_down [expr {$column(bank_0) - $macro_width}] $macro_step_x] $core_bottom R0
    incr placed
  } elseif {$master eq "fakeram_256x64" && [regexp $queue_pattern $name -> bank half]} {
    # Bank b at row b/2 of column b%2: queue 0 mirrored on the west, queue 1 on the east.
    # The rows spread over the core height, and each bank's bay takes its channel and
    # the strip above the pair.
    set y [expr {$core_bottom + ($bank / 2) * $bank_row_pitch}]
    set x $column(bank_[expr {$bank % 2}])
    if {$half == 0} {
      place_macro_at $inst $x $y MY
    } else {
      place_macro_at $inst $column(bank_[expr {$bank % 2}]_east) $y R0
    }
    incr placed
  }
}
if {$placed != 21 || [llength $macros] != 21} {
  error "FLOORPLAN placed $placed of [llength $macros] macros; 21 expected"
}

# KEEP-OUT
# Placement blockage and an obstruction on every layer, so neither cells, signal wires
# nor the power grid enter the eFuse area.
set keepout_box [list [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# ROWS
# Rows beside the keep-out end short of it, which leaves the routing channel along its
# west edge without rows. The rows are then cut around the macros, and rows too short to
# hold a tap at each end are dropped.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $keepout_box 1]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set end_x [expr {round(($keepout_left - $keepout_channel) * $dbu)}]
  set sites [expr {($end_x - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $min_row_width

# TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

# Short rows beside the macros must still have a tap within reach of every site
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst_reach 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps [$box yMin]]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend xs $x
      }
    }
  }
  if {[llength $xs] == 0} {
    error "TAPS row [$row getName] has no tap"
  }
  set reach [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set worst_reach [expr {max($worst_reach, $reach)}]
}
puts [format "TAPS %d rows, no site further than %.2f um from a tap in its row" \
  [llength [$block getRows]] [expr {$worst_reach / double($dbu)}]]
if {$worst_reach > $tap_limit * $dbu} {
  error "TAPS a site lies more than $tap_limit um from a tap"
}

# PINS
# Each group is spread evenly over its stretch of edge, alternating between two
# layers. Every pin takes the free track of its layer nearest its even share, at
# least pin_min_tracks tracks past the previous pin on that layer and clear of the
# M5 power straps.
proc place_edge_pins {names edge low high} {
  global pin_layers_horizontal pin_layers_vertical pin_length pin_min_tracks die_width die_height pin_blockages
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set layers [expr {$edge in {west east} ? $pin_layers_horizontal : $pin_layers_vertical}]
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set tracks($layer_name) [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set pitch($layer_name) [expr {[lindex $tracks($layer_name) 1] - [lindex $tracks($layer_name) 0]}]
    set next($layer_name) [expr {round($low * $dbu)}]
  }
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {round(($low + ($index + 0.5) * $step) * $dbu)}]
    set position ""
    foreach track $tracks($layer_name) {
      if {$track < $next($layer_name)} {
        continue
      }
      if {$track > $high * $dbu} {
        break
      }
      set blocked 0
      foreach {blocked_layer from to} $pin_blockages {
        if {$blocked_layer eq $layer_name && $track >= $from && $track <= $to} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      if {$position eq "" || abs($track - $target) < abs($position - $target)} {
        set position $track
      }
      if {$track >= $target} {
        break
      }
    }
    if {$position eq ""} {
      error "PINS $name does not fit on the $edge edge between $low and $high um"
    }
    set next($layer_name) [expr {$position + $pin_min_tracks * $pitch($layer_name)}]

    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set along [expr {$position / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer_name -location [list [expr {$pin_length / 2}] $along] -pin_size [list $pin_length $width]
      }
      east {
        place_pin -pin_name $name -layer $layer_name -location [list [expr {$die_width - $pin_length / 2}] $along] -pin_size [list $pin_length $width]
      }
      south {
        place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$pin_length / 2}]] -pin_size [list $width $pin_length]
      }
    }
    incr index
  }
  puts [format "PINS %d on the %s edge from %.3f to %.3f um, last at %.3f um" \
    [llength $names] $edge $low $high [expr {$position / double($dbu)}]]
}

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# M5 straps of the core grid, with their spacing on each side
set pin_blockages {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
  set from [expr {round(($x - $strap_spacing) * $dbu)}]
  set to [expr {round(($x + 2 * $strap_width + 2 * $strap_spacing) * $dbu)}]
  lappend pin_blockages $strap_layer $from $to
}

# South edge stretches free of macros, west to east: under the lookup logic, the two
# bank channels, the lane column and the egress zone
set table_left [snap_down [expr {$column(bank_0) - $macro_width}] $macro_step_x]
set lane_left [expr {$column(bank_0_east) + $macro_width}]
set south_segments [list \
  register [expr {$core_left + 1}] [expr {$table_left - 1}] \
  channel_0 [expr {$column(bank_0) + $macro_width + 1}] [expr {$column(bank_0_east) - 1}] \
  lane [expr {$lane_left + 1}] [expr {$column(bank_1) - 1}] \
  channel_1 [expr {$column(bank_1) + $macro_width + 1}] [expr {$column(bank_1_east) - 1}] \
  egress [expr {$column(egress) + 1}] [expr {$core_right - 1}]]
set south_pins(register) [pins_matching $pins_south_register]
set south_pins(lane) [pins_matching $pins_south_core]
foreach segment {channel_0 channel_1 egress} {
  set south_pins($segment) {}
}

# The scan stitcher cuts the core_clk flops into chains by x, west to east, and the
# reg_clk chain lies in the register block. Each chain's ports go to the free
# stretch of south edge nearest the middle of its band.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain == $scan_chains - 1} {
    set best register
  } else {
    set target [expr {$core_left + ($chain + 0.5) * $core_width / ($scan_chains - 1)}]
    set best_distance inf
    foreach {segment low high} $south_segments {
      set distance [expr {$target < $low ? $low - $target : ($target > $high ? $target - $high : 0)}]
      if {$distance < $best_distance} {
        set best $segment
        set best_distance $distance
      }
    }
  }
  foreach name $pair {
    set south_pins(lane) [lsearch -all -inline -not -exact $south_pins(lane) $name]
    lappend south_pins($best) $name
  }
}

place_edge_pins [pins_matching $pins_west] west [expr {$core_bottom + 1}] [expr {$adjacency_top - $adjacency_pitch - 1}]
place_edge_pins [pins_matching $pins_east] east [expr {$core_bottom + 1}] [expr {$keepout_bottom - 1}]
foreach {segment low high} $south_segments {
  if {[llength $south_pins($segment)]} {
    place_edge_pins $south_pins($segment) south $low $high
  }
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "PINS [$bterm getName] has no edge in the plan"
  }
}

write_db $build_dir/2_floorplan.odb
stage_done floorplan $start_ms
