# CLOCK TREE
# SLVT buffers: the 5% derates act on the insertion delay, so the tree takes a fast
# flavour, a strong buffer and few levels. BUFx12 drives a leaf cluster of 30 registers
# over 50 um (the builder's choice here) in one stage, and the root takes BUFx24 for the
# fan-out to the two bank columns. With the clock wires estimated on M5, the 131,000-cell
# netlist got eleven levels and a median insertion delay at the free registers of 459 ps
# at SS in LVT, and 400 ps in SLVT.
set cts_buffers {BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL

# Clock gate clones. A gate of 236 registers got two levels of buffers below it and was
# clocked 130 ps ahead of them, which its enable path lost. Each clone of ICGx5 drives
# at most this many registers, within about 15 um, without buffers: 12 clock pins of
# 0.51 fF and the wire make about 10 fF, which ICGx5 drives with 20 ps of transition at
# TT from a 10 ps input, and 36 ps at twice the load.
set gate_cluster_size 12
set gate_clone_master ICGx5_ASAP7_75t_SL

# Clone style. "extent" cuts each gate's registers into runs by count and splits the runs
# wider than gate_cluster_extent (R24's tree). "equal" halves them into clusters of
# near-equal count within gate_equal_cluster_extent, shares gates and gate buffers out the
# same way, sizes each clone from gate_clone_masters by its own delay and puts splitters
# above the gate feeds where a net of the builder's would take more than
# gate_feeds_per_net of them (R31). On R24's placement the equal clusters make 4,885
# clones at 15 um and 3,973 at 20 um, where the runs made 4,327 at 40 um.
set gate_clone_style equal
set gate_equal_cluster_extent 15

# ICGx5p33DC and ICGx8DC, whose cuts are the same, are left out. The detailed router puts
# its V1 onto their CLK pin 20.6 nm at the corners from the cell's own V1 there, and the
# deck's V1.S.2 wants 23 nm (7 markers on R43's ICGx5p33DC clones)
set gate_clone_masters {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set gate_feeds_per_net 6

# A gate buffer of the tree's kind drives at most this many gates, about 25 fF with wire
set gates_per_buffer 8

# A clone's registers lie within this width plus height, in um (review finding C3). In
# R14 the clusters' extents ran to 81 um, and those of 60 um and more gave up to 124 ps
# of clock slew at TT; 137 of the 1,598 were over 40 um.
set gate_cluster_extent 40

# A gate feed of the tree's kind drives at most this many gate buffers (review finding
# C1), about the load of a builder's leaf net. With four, the 114 feeds put up to 18
# inputs on one of the builder's nets and 70 ps of slew at TT (trial CTS on R15's
# placement).
set gate_buffers_per_feed 6

# Buffers in front of each reset synchronizer's asynchronous clears, for their removal
# check in shift mode: 67 ps at FF and 134 ps at SS on R19's tree (placement parasitics).
# With six, R24 met removal at the tree stage by 12.0 ps at FF but missed it routed by
# 34.0 ps, since the synchronizer's clock branch arrived later routed; twelve give 78.5 ps
# at FF and 219.5 ps at SS on R24's placement at the tree stage (R28). The six more add
# 133 ps at SS to the functional recovery check, which R24 met by 741 ps.
set reset_delay_buffer BUFx2_ASAP7_75t_R
set reset_delay_count 12

# A tree buffer whose loads see more slew than this at SS, in ps, gets the root's buffer:
# 70 ps at SS is about 55 ps at TT, under the 60 ps limit there
set tree_slew_limit 70

# Only these buffers are walked to find the tree's leaves
set cts_buffer_pattern {BUFx*}

# Repair after the tree, at both corners. While the database is far from closure, setup
# repair works on the worst endpoint alone, for a capped number of passes, and skips the
# last sizing sweep over every failing endpoint: a pass takes one to two seconds at
# 131,000 cells, so 10,000 failing endpoints would hold the stage for hours. The hold
# margin covers the few picoseconds by which hold inside a block reads worse in flat
# timing at the top than in the block alone.
set setup_margin 0
set setup_repair_tns 0
set setup_repair_passes 300
set setup_last_gasp 0
set hold_margin 8

# Setup repair at global route, in percent of the violating endpoints. Working on the
# worst endpoint alone (0), the repair in R24 stuck at -140 ps on one crossbar select from
# its 157th pass and ended at -159.4 ps (2,543 endpoints), where R23's same repair had
# reached -73.4 ps. On R24's own tree database, 5% (172 of 3,456 endpoints) ended at
# -92.9 ps with 1,406 endpoints failing, hold met at SS and -2.3 ps at FF on 3 endpoints,
# in 61 instead of 69 minutes (R26). The tree stage keeps the worst endpoint alone.
set groute_setup_repair_tns 5

# ROUTING
# Global-route reserve on each layer, against the platform's flat 0.25. The cells' own
# M2 pins and wiring (99,000 um of shapes on the 131,000-cell netlist) and the landings
# of its 513,000 pins take about a tenth of the M2 tracks in the rows, which the global
# router does not see, so M2 keeps 0.25 plus that tenth. M6 and M7 are the only layers
# open over the macros and carry the lane and drain buses across them; their wide pitch
# leaves the detailed router little to detour, so they keep less.
set layer_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.15 M7 0.15}

# Rip-up passes against overflow. Each took nearly two minutes at 131,000 cells, where
# 5 passes left 131 edges over capacity (R12) and 21 passes had not cleared 307 after 40
# minutes (R09). What is left goes to the detailed router, and the stage's summary gives
# the overflow table.
set groute_congestion_iterations 10
set groute_allow_congestion 1

# Hold margin at global route, the tree stage's. With 15 ps (R20) the repair found 12,425
# endpoints under the margin, since the tree stage leaves most paths just above its own 8
# ps. Its first pass took the total hold slack from -5.3 ns to -52 ps with about 2,000
# buffers in 25 minutes, and its second added buffers without gain on five lane FIFO scan
# inputs within 15 ps of the margin, for as long as it ran. A trial on R19's global route
# with 8 ps found 1,009 endpoints and ended in 29 minutes with 50 buffers, at -4.5 ps (FF)
# on one endpoint.
set groute_hold_margin 8

# Search-and-repair passes of the detailed router, its own default
set detail_route_iterations 64

# ECO ON THE ROUTED DATABASE
# Repair on global-route parasitics, in a pass for each mode. The setup passes are capped
# as at the tree, and the hold margin is the tree's. Setup keeps a margin for the routed
# wires: R14 read -22.3 ps after repair at global route and -44.5 ps once extracted.
set eco_setup_margin 20
set eco_setup_passes 200
set eco_hold_margin 8

# Fresh starts of the ECO's detailed route after a pin without access point (DRT-1231)
set detail_route_retries 3

# FINISH
# The platform's filler and decap cells, placed after detailed routing. Each flavour's
# implant needs fillers of its own beside it, so every flavour's set is placed.
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set rcx_rules $platform_dir/rcx_patterns.rules
set extraction_corners {SS TT FF}
set shift_sdc constraints/shift.sdc

