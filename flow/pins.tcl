# Pin placement by edge

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc ports_matching {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

# Clock at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.5}

# North: host interfaces over the middle of the edge
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {0.2 * $die_width}] [expr {0.8 * $die_width}]] \
    -pin_names [ports_matching host_*]

# South: local port and test pins, west of the remote1 buffers
set south_pins [concat [ports_matching local_*] [ports_matching scan_*] [ports_matching mbist_*] rst_n]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$core_left + 10}] [expr {$remote_x - 4}]] \
    -pin_names $south_pins

# East: remote1 low, pass-through in the middle, remote0 high
set_io_pin_constraint -region [format "right:%.2f-%.2f" 2 [expr {0.42 * $die_height}]] -pin_names [ports_matching remote1_*]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {0.28 * $die_height}] [expr {0.72 * $die_height}]] \
    -pin_names [ports_matching pass_out*]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {0.58 * $die_height}] [expr {$die_height - 2}]] \
    -pin_names [ports_matching remote0_*]

# West: pass-through in, above the local buffers
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {0.5 * $die_height}] [expr {0.95 * $die_height}]] \
    -pin_names [ports_matching pass_in*]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
