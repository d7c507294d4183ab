# Floorplan, power and scan settings

# Outline
set core_utilization 0.52
set core_aspect 1.3
set core_margin 2.16
# Frozen at RTL freeze, sized then from the synthesized area at 52% and 1.3:1
set core_width 286.794
set core_height 220.590
set macro_arrangement quadrants
# Pins: each at its position and layer in release 1.0's abstract, so that a layout built again keeps its slot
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

# ECO stage margins, from the timing correlation of the flow with sign-off
set eco_setup_margin 3
set eco_hold_margin 8

# Taps
set tap_distance 25

# Scan
set scan_chains 16
set scan_balance 0.10
