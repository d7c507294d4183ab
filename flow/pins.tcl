# Pin placement in the order of the specification's pin plan
#
# A group takes one layer, at two tracks between pins at least. Each edge holds its interfaces in a fixed order, read in ascending coordinate: west to east on the
# north and south edges, south to north on the east and west edges. Within an interface the ports follow
# the module's port list (each channel's valid, ready, data bits from 0, then last), so that a bus runs
# from bit 0 upwards in the edge's direction. Each interface is one ordered group in a region of its own,
# and the regions of an edge do not overlap, so no two interfaces interleave.

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Position of each port in the netlist's module header
proc netlist_port_order {netlist module} {
    set in [open $netlist]
    set text [read $in]
    close $in
    if {![regexp "module $module\\s*\\((\[^;\]*)\\);" $text -> ports]} {
        error "no port list for $module in $netlist"
    }
    set order {}
    foreach port [split $ports ","] {
        dict set order [string trim $port] [dict size $order]
    }
    return $order
}
set port_order [netlist_port_order $::env(NETLIST) $top]

# Sort key of one pin: its port's place in the module header, then its bit
proc pin_sort_key {pin} {
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit]} {
        error "cannot read pin name $pin"
    }
    if {![dict exists $::port_order $base]} {
        error "pin $pin is not in the module header of $::top"
    }
    list [dict get $::port_order $base] [expr {$bit eq "" ? 0 : $bit}]
}

# The pins of the given patterns, in port-list order and bits ascending
proc ordered_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend pins [get_full_name $port]
        }
    }
    if {![llength $pins]} {
        error "no port matches $patterns"
    }
    set keyed [lmap pin [lsort -unique $pins] { list [pin_sort_key $pin] $pin }]
    set sorted [lsort -command {apply {{a b} {
        lassign [lindex $a 0] port_a bit_a
        lassign [lindex $b 0] port_b bit_b
        expr {$port_a != $port_b ? $port_a - $port_b : $bit_a - $bit_b}
    }}} $keyed]
    lmap entry $sorted { lindex $entry 1 }
}

# One interface: an ordered group in a region of an edge
set pin_groups {}
proc pin_group {edge begin end patterns} {
    set pins [ordered_pins $patterns]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $begin $end] -group -order -pin_names $pins
    lappend ::pin_groups [list $edge $begin $end [llength $pins] [lindex $pins 0] [lindex $pins end]]
}

# Clock on the M5 track nearest the middle of the south edge, inside the die
set clock_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.25] -pin_size {0.024 0.5}

if {$pin_regions eq "frozen"} {
    # Release 1.0: the literal regions that built it
    # North, west to east: the host interface over the middle of the edge
    pin_group top [expr {0.2 * $die_width}] [expr {0.8 * $die_width}] host_*

    # South, west to east: local in the western half, the clock, then reset and test pins west of the remote1 buffers
    pin_group bottom [expr {$core_left + 10}] [expr {$die_width / 2 - 4}] local_*
    pin_group bottom [expr {$die_width / 2 + 4}] [expr {$remote_x - 4}] {rst_n scan_* mbist_*}

    # East, south to north: remote1, the pass-through outputs, remote0
    pin_group right 2 80 remote1_*
    pin_group right 82 141 pass_out*
    pin_group right 143 [expr {$die_height - 2}] remote0_*

    # West, south to north: the pass-through inputs, above the local buffers
    pin_group left [expr {0.5 * $die_height}] [expr {0.95 * $die_height}] pass_in*
} elseif {$pin_regions eq "computed"} {
    # Compact derivative: regions computed from the edge lengths and the pin counts
    source flow/pins_computed.tcl
} else {
    error "unknown pin regions $pin_regions"
}

foreach group $pin_groups {
    puts [format "pin group on %-6s %8.3f to %8.3f: %4d pins, %s to %s" {*}$group]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
