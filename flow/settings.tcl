# Arles-RTR flow settings

# Design
set design_top arles_rtr
set rtl_dir rtl
set build_dir [expr {[info exists ::env(ARLES_BUILD)] ? $::env(ARLES_BUILD) : "build/arles_rtr"}]
set report_dir $build_dir/reports
set threads 8
if {[info exists ::env(ARLES_THREADS)]} {
  set threads $::env(ARLES_THREADS)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set macro_cells {fakeram7_64x256 fakeregfile_128x64}

# Synthesis
# LVT comes first: it gives the flops and the tie cells.
set vt_flavors {L R SL}
set clock_period_ps 943
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN, which is swapped for SDFH before placement.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set slvt_max_share 0.25

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan
set core_utilization 0.46
set core_aspect 1.5
# Core fixed at RTL freeze (d2bf9c0): 18,795 um2 of cells with scan flops and 16,685 um2 of macros at 0.46
# and 1.5:1. Left empty, the core is sized from the synthesized netlist.
set core_size {340.146 226.80}
set core_margin 1.08
set macro_halo 2.0
set macro_channel_min 10.0
set south_band 35.0
set north_inset 7.0
set queue_channel 25.0
set cell_gap 20.0
set reduction_region_area 3900.0
set reduction_region_density 0.5
# The region holds the table and its pick. The partial-sum datapath (operand selects, integer unit,
# results) is left to the placer: its 256-bit buses run from the partial-sum pair and the queues to the
# offload pins, and inside the region they overflowed the vertical layers above the pair's channel.
set reduction_prefix u_red.u_table.*
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_order_file flow/pin_order.tcl
set pin_layers(south) {M3 M5}
set pin_layers(north) {M3 M5}
set pin_layers(east) {M4 M6}
set pin_layers(west) {M4 M6}
set pin_min_tracks 2
set pin_corner_keepout 3.0
set pin_depth 0.3

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set supply_layers {M8 M9}
set supply_pin_layer M9

# M7 tile buses
set m7_reserve_fraction [expr {1.0 / 3.0}]
set m7_reserve_period_tracks 375

# Power grid
set rail_width 0.018
set strap_width 0.8
set strap_spacing_m9 2.0
set m8_strap_width 1.0
set m8_strap_pitch 6.0
set via_stack_columns 2
# Rows beside a macro whose rail ends get a strap of their own
set edge_feed_margin 3.0
# Straps of each net across every macro, which alone feed its supply pins
set macro_min_straps 4
# The V8 cuts set the pitch of every via array in a stack to M9.
set stack_cut_pitch 0.114

# Placement
set place_density 0.62
set place_timing_driven 1
set place_max_displacement {60 60}
# Link output registers are placed before the placer within these distances of their pins (um):
# rows either side of the pin on the east and west edges, and rows in from the north and south edges.
set port_register_rows_beside 3.0
set port_register_rows_depth 8.0
set congestion_estimate 1
set congestion_iterations 5
# CI caps the placement's repair through ARLES_PLACE_REPAIR_ITERATIONS to hold its run time.
set place_repair_iterations 4000
if {[info exists ::env(ARLES_PLACE_REPAIR_ITERATIONS)]} {
  set place_repair_iterations $::env(ARLES_PLACE_REPAIR_ITERATIONS)
}

# Clock tree
# LVT buffers, as for the flops; the root drives the trunk across the whole core.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layers {M5 M6 M7}
set clock_trunk_width 2.0
set clock_delay_buffer BUFx4_ASAP7_75t_L
# A BUFx4 stage with one load delays its branch by about 23 ps at SS (probe bal-3).
set clock_delay_stage 23.0
set clock_balance_corner ff
# After the tree each repair iteration times both corners with propagated clocks, about 3 a minute
# (run cts-3), and a cap of 150 did not stop it (cts-4 passed 180 after an hour), so setup repair is
# left to placement and the tree stage repairs hold only. ARLES_CTS_SETUP_ITERATIONS sets a cap.
set setup_repair_iterations 0
if {[info exists ::env(ARLES_CTS_SETUP_ITERATIONS)]} {
  set setup_repair_iterations $::env(ARLES_CTS_SETUP_ITERATIONS)
}
set setup_repair_margin 0
set hold_repair_margin 10
# Delay cells for hold repair only
set hold_delay_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
set hold_buffer_percent 15
set repair_max_utilization 70

# Routing
# Capacity kept back from the global router on each layer, less on the upper layers, which carry the
# crossbar buses and are used least
# M2 and M3 keep back more. They held nearly two thirds of the detailed router's violations after its
# first pass (run route-2), and half of M2's capacity moves a quarter of its demand up to M4 to M7
# (run route-3).
set route_layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
# Stop after the router's first pass, which it counts as iteration 0. No run on this design has ended a
# second iteration: route-2 was a fifth of the way into it after a first pass of 2 h 4 min, and route-6
# stopped early in it. The markers that the first pass leaves are sign-off's routing, DRC and LVS misses.
# ARLES_DR_ITERATIONS asks for more (1 runs iterations 0 and 1).
set detailed_route_iterations 0
if {[info exists ::env(ARLES_DR_ITERATIONS)]} {
  set detailed_route_iterations $::env(ARLES_DR_ITERATIONS)
}

# Finish
# Fillers of every threshold voltage: the filler placer matches each gap's implant to its neighbors.
set filler_cells {}
foreach vt $vt_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set gds_libraries {L R SL}
