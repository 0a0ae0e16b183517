# PLATFORM
set design_name yalu_mbu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set vt_flavors {L R SL}
set macro_masters {fakeram_256x64 fakeram_256x128}

# Analysis runs at the slow corner only. The macros ship a typical view alone.
set lib_corner SS
set func_sdc constraints/func.sdc

# The platform's list without SDF* and ICG*, which the scan flops and clock gates need
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# ROUTING LAYERS
# M8 and M9 carry the power mesh only. M1 is left to cell pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7

# WIRE ESTIMATES
# Placement and the tree stage time Steiner trees at one resistance (kohm/um) and one
# capacitance (fF/um) for each kind of net. The signal values are fitted to R24's global
# route rather than taken from a layer (R29). Global routes reach each pin through a via
# stack and the gcell centre and run 9% longer than the Steiner trees, so the signal nets
# there carried 0.213 fF and 45 ohm per micron of Steiner tree. The resistance stays
# under that total because the vias sit at the pins, and a uniform resistance would
# charge them against the whole load.
set signal_wire_rc {0.040 0.205}

# Clock wires, horizontal then vertical, at the global router's layer mix. It put 55% of
# the clock length on M2 and M3 at the leaves, and the M5 values used before read the
# clock pins about 30 ps early (R29).
set clock_wire_rc {0.0315 0.1850 0.0298 0.1605}

# M8 and M9 have no resistance in the platform, which stops the power analysis
# (PSM-0021). Values are those of the extraction rules.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# FLOORPLAN: OUTLINE
set target_utilization 0.48
set aspect_ratio 1.6
set utilization_tolerance 0.01
set aspect_tolerance 0.1

# RTL freeze (commit a62c733): the first outline at or under the target for the frozen
# scan netlist, 369.792 x 231.120 um at 47.79% (run R08), is fixed by its core height.
# The floorplan check holds later netlists to the target within the tolerance.
set frozen_core_height 226.800

# Die to core margin: a common step of the row grid (0.27) and the M4 track grid (0.048)
set core_margin 2.16

# The keep-out for the eFuse bank takes a tenth of the outline in the north-east
# corner, as wide as the egress zone under it.
set keepout_fraction 0.10
set keepout_gap 2.16

# From RTL freeze the keep-out is fixed too: 57.888 x 131.760 um from (311.904, 99.360),
# as run R18 left it, whatever the width budget below.
set frozen_keepout_origin {311.904 99.360}

# The keep-out then gives up a routing channel along its west edge, with no
# rows in it. Read and drain wires of the upper bank rows come down to egress there.
# With the keep-out 2.3 um from the macros that slot overflowed at global route in
# every run since R14, and 8.8 um cleared it (R17's tree database: 18 congested edges
# at the slot's mouth, none with the channel).
set keepout_channel 8.64

# FLOORPLAN: MACROS
# Macro origins are kept on a grid that holds the site (0.054), the rows (0.27) and
# the M4 and M5 tracks (0.048), so every macro pin lands on an M4 track.
set macro_step_x 0.432
set macro_step_y 2.16
set macro_edge_clearance 15.0

# The macro heights (84 and 42 um) are not multiples of the 0.27 um row, so a macro
# flush with the north edge stands 0.24 um below it. Anything closer than one row
# counts as flush.
set flush_tolerance 0.27

# Ingress and lookup sit under the adjacency stack, and the 130 ingress pins need
# about 25 um of the west edge there.
set min_ingress_height 25.92

# West to east, the plan's width budget: adjacency columns and the expander channel
# between them, the lane transport band with the group table at its foot, bank
# column 0, the lane column, bank column 1 and the egress zone. Channels grow or
# shrink in proportion when the outline moves with the cell area. A bank channel of
# 47.2 um with the strip above the pair gives each bank a bay of about 2,800 um2 of
# rows, 54% full with R24's bank of about 1,490 um2 placed (its crossbar slice and
# buffers included). The transport band carries wires only and gave up 8 um, and the
# lane column 5 um, so the egress zone under the keep-out grows to 88.3 um. At 64.5 um
# it held R24's egress at 75%, and egress spilled into the banks.
set expander_channel 35.0
set transport_band 16.0
set bank_channel 46.0
set lane_column 29.0
set egress_zone 85.0

# The four bank rows spread over the core height at this pitch, the bottom row flush
# with the south edge and the top row 16.3 um under the north edge. The 14.2 um strip
# above each pair belongs to that bank's bay.
set bank_row_pitch 56.16
set bank_rows 4
set min_bank_channel 30.0

# Rows that each bay must hold, in um2: 1,640 um2 of cells (R24's 1,490 and a tenth for
# the stage register to come) at 60%
set min_bay_rows 2730.0

# Instance patterns, matched against full instance names, flat or hierarchical
set adjacency_pattern {u_expander.*u_adjacency_([0-9]+)}
set table_pattern {u_group_lookup.*u_table}
set queue_pattern {g_bank\\?\[([0-9]+)\\?\].*u_bank.*u_queue_([0-9]+)}

# FLOORPLAN: ROWS AND TAPS
# Taps every 25 um in a row (staggered by row), and every row end gets one, so no
# site lies more than 30 um from a tap. Rows are kept 2.16 um from macros.
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_limit 30.0
set row_halo 2.16
set min_row_width 2.16

# FLOORPLAN: PINS
# Pins alternate between two layers of the edge's direction. On the south edge the
# M5 positions avoid the M5 power straps.
set pins_west {in_*}
set pins_east {out_*}
set pins_south_register {reg_*}
set pins_south_core {core_clk core_rst_n scan_*}
set scan_chains 16
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_length 0.48
set pin_min_tracks 4

# POWER GRID
# Rails and M5 straps as in the platform's grid. The M1 and M2 rails meet through one
# cut every 0.54 um, where pdngen's default is a cut every 36 nm: the 6.08 million cuts
# of that default fill the detailed router's shape index, while a cell's few
# microamperes cross at most 0.27 um of M1 rail to the next cut.
set rail_width 0.018
set rail_pitch 0.54
set rail_cut_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# The M8 and M9 mesh uses 2.0 um straps, the widest that M8.W.5 and M9.W.5 allow, with a
# strap of each net every 10.8 um on M8 and 12.8 um on M9. At half this density the
# bottom bank row read 25 to 35 mV of VSS drop in its standard cells, the nearest VSS
# bumps standing 40 um up the die (R13). Every bump of a rail's 50 um pitch lands on one
# or two of its straps.
set mesh_width 2.0
set mesh_spacing 1.6
set mesh_pitch_m8 10.8
set mesh_pitch_m9 12.8
set mesh_offset 4.0

# Four VDD and VSS pairs over each macro's M4 supply pins
set macro_strap_width 0.12
set macro_strap_spacing 0.384
set macro_strap_pitch 4.32
set macro_strap_offset 1.2
set macro_halo 1.0

# The stacks from M5 to M8 take one column of cuts on the 0.12 um M5 strap. Their M6
# and M7 landings may be at most 0.64 um tall (M6.W.2), so a stack keeps seven rows of
# cuts at the 78 nm pitch, 0.55 um with enclosure, and not the twenty that a 1.6 um M8
# strap holds. Over a macro a stack keeps two rows, which leaves most M6 tracks open
# across the macro, M6 being the only east-west layer there. The doubled M8 straps give
# a macro twice the cuts of R13.
set stack_rows 7
set macro_stack_rows 2

# Cut pitches that the deck needs: V6 in the M5 to M8 stacks, V8 between M8 and M9
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114

# PLACEMENT
set place_density 0.62

# A buffer at each data port, as an integrating top expects of a block
set port_buffer BUFx4_ASAP7_75t_R
set clock_ports {core_clk reg_clk}

# Timing-driven global placement rebuffers the whole netlist at each of its timing
# points: 27 minutes at 118,000 cells on four threads, against 2.5 minutes without it,
# and repair_design redoes that buffering after the stitch anyway. It stays off, so CI
# can reach global placement in its time.
set gpl_timing_driven 0

# No cell padding. A site on each side added half the area of a small cell, and a bank
# with its grant FIFO (about 1,400 um2 with scan) then no longer fitted the channel
# between its macros (GPL-0301). The density target leaves the room for hold buffers.
set place_pad 0

# Each bank's logic, the lane FIFOs and egress start global placement spread over their
# zones of the floorplan, from a fixed random seed
set zone_seed 7

# Setup repair after legalization works on the worst paths only (no share of the TNS),
# with no margin and a bounded number of passes: at 130,000 cells a repair of every
# violating endpoint had not finished its first pass after 25 minutes.
set place_setup_margin 0
set place_repair_tns 0
set place_repair_passes 200

# The seal compares' nets, kept by synthesis, and the setup margin that paths through them
# keep for the small-batch ECO's select. R34 placed the ECO revision's RTL and read the
# select, one AO22x2 with its wire, at 37.5 ps on the worst of these paths.
set eco_seal_nets {g_bank*.u_bank.seal_full}
set eco_seal_margin 40

# Nets with more sinks than this are split before placement, 16 sinks a buffer. With 32
# sinks, the BUFx4 leaves of the egress output selects spanned 61 um (median, half-perimeter) and
# read up to 467 ps of slew once extracted, where the global-route estimate that
# repair_design saw held all but 14 pins under the 320 ps limit (R17).
set split_threshold 256
set split_size 16
set split_buffer BUFx4_ASAP7_75t_L

# Slew and capacitance repair aims this many percent under the libraries' limits, for the
# extracted wires' excess over the estimates
set repair_slew_margin 20
set repair_cap_margin 20
