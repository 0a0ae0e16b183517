yosys -import

set start_ms [clock milliseconds]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set num_lanes [expr {[info exists ::env(NUM_LANES)] ? $::env(NUM_LANES) : 8}]
file mkdir $build_dir

# LIBRARIES
# Mapping uses the SS corner in LVT only. RVT and SLVT are left to the back end, which
# trades them for leakage or slack once wires are known.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# ABC merges the files in this order and, with the buffer file first, lost its buffers
# and inverters and then crashed in mapping (status B), so that file comes last. The abc
# pass's on-disk cache of merged libraries is keyed without the order and shared through
# /tmp by every Yosys run on the machine, so it is turned off.
set cell_libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# The platform's own list minus SDF* and ICG*, which scan and the clock gates need.
# DFFHQx4 has no scan twin, so it is barred and every flop maps to DFFHQNx*.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*} {
  lappend dont_use_args -dont_use $pattern
}

# READ
libcache -scl -disable
read_liberty -lib {*}$macro_libs {*}$cell_libs

set rtl_files [lsort [glob rtl/*.sv]]
set rtl_files [concat rtl/yalu_pkg.sv [lsearch -all -inline -not -exact $rtl_files rtl/yalu_pkg.sv]]
read_slang --keep-hierarchy --top yalu_mbu -G NUM_LANES=$num_lanes {*}$rtl_files
hierarchy -check -top yalu_mbu

# UNIT BOUNDARIES
# Units stay modules until mapping, so that cells can be counted by unit, and helper
# modules are flattened into them. Most paths between units start and end at
# registers, so mapping each unit alone costs little delay.
set units {ingress group_lookup expander lane_fifo crossbar queue_bank egress reg_port core_access}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# GENERIC SYNTHESIS
# Carry chains (counters, credits, pointers) use the platform's Kogge-Stone lookahead
# map in place of Yosys's default, which left a ripple for ABC to keep.
synth -top yalu_mbu -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# REGISTER NAMES
splitnets
renames -wire t:\$_*DFF*

# FLOPS
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# LOGIC
# Adders stay generic logic for ABC, with no FAx1/HAxp5 map, because the kit's adder
# cells are slow at the SS corner. ABC runs the flow's speed script (repeated SOP
# balancing and delay mapping), because the banks' one-cycle append decision needs
# its deeper restructuring.
set sdc_file [open constraints/func.sdc r]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {create_clock -name core_clk -period ([0-9.]+)} $sdc_text -> core_period]} {
  error "no core_clk period in constraints/func.sdc"
}

# ABC sees no wires. Mapped against the full period it met every path with no margin
# to spare and recovered area on the rest, which left 32-bit counters as ripple chains
# and the arbiters' searches in series. It maps against 60% of the period instead, and
# the rest is left for wires, clock skew and the resizer.
set abc_delay_share 0.6
set abc_delay [expr {round($core_period * $abc_delay_share)}]

setundef -zero
set abc_constraints $build_dir/1_synth.abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints_file "set_load 3.898"
close $constraints_file
abc -D $abc_delay -constr $abc_constraints {*}$liberty_args {*}$dont_use_args \
  -script $::env(FLOW_HOME)/scripts/abc_speed.script
splitnets
opt_clean -purge

# FLAT NETLIST
# Cells and wires that ABC named get public names first, so that after flattening each
# one still carries its unit's instance path. splitnets creates its wires in an order
# that changes from run to run (the same objects, another order), and the numbering
# follows that order, so two runs on the same inputs wrote netlists that differ in
# names only, and each later stage then began from another netlist. Sorting the
# design's objects first makes the numbering, and so the netlist, repeat.
sort
renames -enumerate -pattern _%_
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
# Cells are counted by unit on the flat netlist, after flattening has removed the logic
# whose unit outputs nothing reads.
set unit_report $build_dir/1_synth.units.txt
source scripts/cell_report.tcl

tee -o $build_dir/1_synth.stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v

set seconds [expr {([clock milliseconds] - $start_ms) / 1000.0}]
set stat_file [open $build_dir/1_synth.stat.txt a]
puts $stat_file "\nSynthesis time: [format %.1f $seconds] s (NUM_LANES = $num_lanes)"
close $stat_file
log "Synthesis time: [format %.1f $seconds] s"
