source [file join [file dirname [file normalize [info script]]] config.tcl]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
file mkdir $build_dir
set_thread_count $num_threads

# LIBRARY EXCHANGE FORMAT
# Only the floorplan stage starts without a database. Later stages get the
# technology and cell abstracts from their checkpoint.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# LIBERTY
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
  set tag ${flavor}VT
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_${lib_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${lib_corner}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# DESIGN SETTINGS
# These need a linked design: the floorplan stage calls the procedure after linking,
# and every later stage gets it here, after reading its checkpoint.
proc apply_design_settings {} {
  global dont_use_cells platform_dir clock_wire_layer upper_layer_resistance signal_layers clock_layers
  set_dont_use [get_lib_cells $dont_use_cells]

  # Parasitic estimates
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
}

if {[ord::get_db_block] ne "NULL"} {
  apply_design_settings
}

# HELPERS
proc stage_done {stage start_ms} {
  set seconds [expr {([clock milliseconds] - $start_ms) / 1000.0}]
  puts [format "STAGE %s done in %.1f s" $stage $seconds]
}
