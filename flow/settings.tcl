# Floorplan, power and scan settings

# Outline
set core_utilization 0.52
set core_aspect 1.3
set core_margin 2.16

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
set supply_layers {M1 M2 M3 M8 M9}

# Power grid
set tie_strap_width 0.09
set tie_strap_pitch 5.4
set mesh_m8_width 1.6
set mesh_m8_pitch 10.8
set mesh_m9_width 1.0
set mesh_m9_pitch 5.4

# Placement
set placement_density 0.62

# Taps
set tap_distance 25

# Scan
set scan_chains 16
set scan_balance 0.10
