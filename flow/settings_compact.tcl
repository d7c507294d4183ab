# Floorplan, power and scan settings of the compact derivative (release 2.0)

# Outline: a die of whole rows and sites within 52,380 um2 at 1.3:1, 727 rows of 0.27 um and 4,752 sites
# of 0.054 um inside a margin of 2.16 um, which gives a die of 260.928 x 200.610 um (52,344.8 um2, 1.3007:1). The starting
# utilization is what this outline gives with the synthesized cells and the macros.
set core_utilization 0.653
set core_aspect 1.3
set die_area_max 52380
set core_margin 2.16
set core_width 256.608
set core_height 196.290
set macro_arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "stacked"}]
set pin_regions computed

# Macro groups
set macro_halo 2.16
set east_band 20.0
set egress_channel 24.0
set order_channel 18.0
set context_channel 14.0
set group_gap 8.0
set west_strip 10.8
set pair_gap 4.32

# Pins
set pin_layers_horizontal {M4}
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
set placement_density 0.70

# ECO stage margins, from the timing correlation of the flow with sign-off on the compact layout (the
# specification's repair margins section): the flow reads hold up to 4.4 ps above sign-off at FF and 8.2 ps
# at SS, and setup up to 6.4 ps above it, so hold is repaired to 9 ps and setup to 7 ps
set eco_setup_margin 7
set eco_hold_margin 9

# Taps
set tap_distance 25

# Scan
set scan_chains 16
set scan_balance 0.10
