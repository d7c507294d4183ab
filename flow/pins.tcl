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
    # Release 1.0 as first built: the literal regions that gave its abstract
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
} elseif {$pin_regions eq "reference"} {
    # Releases 1.0 and 1.1 built again, and the speed grade: every pin at its position and on its layer in
    # release 1.0's abstract, so that the block keeps that release's slot. Each pin of the reference has one
    # rectangle on one layer; a pin that the netlist has and the reference lacks, or the other way round, stops the
    # stage.
    proc reference_pins {lef} {
        set in [open $lef]
        set text [read $in]
        close $in
        set pins [dict create]
        set name ""
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {[regexp {^PIN (\S+)$} $line -> pin]} {
                set name $pin
                set layer ""
            } elseif {$name ne "" && [regexp {^LAYER (\S+) ;$} $line -> found]} {
                set layer $found
            } elseif {$name ne "" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
                dict lappend pins $name [list $layer $x0 $y0 $x1 $y1]
            } elseif {$name ne "" && $line eq "END $name"} {
                if {![dict exists $pins $name]} {
                    error "pin $name has no rectangle in $lef"
                }
                set name ""
            }
        }
        return $pins
    }
    # The one rectangle of a signal pin
    proc reference_rect {reference pin} {
        set rects [dict get $reference $pin]
        if {[llength $rects] != 1} {
            error "pin $pin has [llength $rects] rectangles in $::pin_reference, not one"
        }
        return [lindex $rects 0]
    }
    set reference [reference_pins $pin_reference]
    set signal_pins {}
    foreach port [get_ports *] {
        set pin [get_full_name $port]
        if {$pin ni {clk VDD VSS}} {
            lappend signal_pins $pin
        }
    }
    set placed 0
    foreach pin $signal_pins {
        if {![dict exists $reference $pin]} {
            error "pin $pin of the netlist is not in $pin_reference"
        }
        lassign [reference_rect $reference $pin] layer x0 y0 x1 y1
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    foreach pin [dict keys $reference] {
        if {$pin ni {clk VDD VSS} && $pin ni $signal_pins} {
            error "pin $pin of $pin_reference is not in the netlist"
        }
    }
    lassign [reference_rect $reference clk] layer x0 y0 x1 y1
    if {$layer ne "M5" || abs(($x0 + $x1) / 2.0 - $clock_x) > 0.0005} {
        error "the clock pin of $pin_reference is not at the clock's place"
    }
    puts "placed $placed signal pins at their positions in $pin_reference"
} else {
    error "unknown pin regions $pin_regions"
}

if {$pin_regions ne "reference"} {
    foreach group $pin_groups {
        puts [format "pin group on %-6s %8.3f to %8.3f: %4d pins, %s to %s" {*}$group]
    }

    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
