# Floorplan, power and scan settings of the speed grade (release 3.0): release 1.1's function at 1.000 GHz in
# release 1.0's outline, grid, bumps and pins. Each line is release 1.0's unless its comment says otherwise.

# Constraints: the speed grade's own files for func, mbist and shift, at the 1.000 ns period
set constraints_dir constraints/fast

# Outline
set core_utilization 0.52
# Release 1.0's die area, 291.114 x 224.910 um (65,474 um2), within the bounds of the speed grade's limits
set die_area_min 65470
set die_area_max 65480
set core_aspect 1.3
set core_margin 2.16
# Frozen at RTL freeze, sized then from the synthesized area at 52% and 1.3:1
set core_width 286.794
set core_height 220.590
set macro_arrangement quadrants
# Pins: each at its release 1.0 position and layer, from release 1.0's abstract
set pin_regions reference
set pin_reference handoff/ilminster_rfe.lef

# Macro groups
set macro_halo 2.16
set east_band 20.0
set egress_channel 24.0
set order_channel 18.0
set context_channel 14.0
set group_gap 8.0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set signal_layer_bottom M2
set signal_layer_top M7
set supply_layers {M1 M2 M5 M6 M7 M8 M9}

# Power grid: straps of each net on M5 to M9 (width, pitch of one net, offset), macro straps on M5,
# and the cut pitch of each via array between straps
set strap_m5_width 0.216
set strap_m5_pitch 5.4
set strap_m5_offset 2.7
set strap_m6_width 0.288
set strap_m6_pitch 10.8
set strap_m6_offset 2.7
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m7_offset 1.35
set mesh_m8_width 1.6
set mesh_m8_pitch 5.4
set mesh_m8_offset 2.0
set mesh_m9_width 1.6
set mesh_m9_pitch 5.4
set mesh_m9_offset 1.0
set macro_grid_halo 0.54
set macro_m5_width 0.216
set macro_m5_pitch 2.16
set macro_m5_offset 0.54
set cut_pitch_v5 0.1
set cut_pitch_v6 0.08
set cut_pitch_v7 0.08
set cut_pitch_v8 0.114

# Placement
set placement_density 0.62
# The pass-through's first stage (528 registers) in a box on the west edge beside the pass_in pins (y 112.5 to
# 163.1 um): 20 um wide from the core's edge, 72 um high around the pins' middle, clear of the local group
# (top 96.0 um, halo to 98.2 um) and of the context pair (from x 51.4 um)
set pass_in_stage_box {2.16 101.8 22.16 173.8}

# ECO stage margins, from the timing correlation of the flow with sign-off on the speed grade's own first routed
# layout (the specification's speed grade section): the flow reads hold up to 4.1 ps above sign-off at FF and 7.1 ps
# at SS, and setup up to 11.9 ps above it at SS, so hold is repaired to 11 ps and setup to 12 ps. On the layout with
# the pass-through box the differences are smaller (hold 4.5 ps at FF and below sign-off at SS, setup 5.2 ps), so the
# margins still cover them.
set eco_setup_margin 12
set eco_hold_margin 11

# Taps
set tap_distance 25

# Scan
set scan_chains 16
set scan_balance 0.10
