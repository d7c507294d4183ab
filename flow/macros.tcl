# Macro placement by group

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {($core_left + $core_right) / 2}]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Snap up to the site and M4 track grid so that pins land on tracks
proc snap {value} {
    expr {0.432 * ceil($value / 0.432 - 1e-6)}
}

# Bottom of a north group whose top lies at most at the core's top
proc north_bottom {top height} {
    expr {0.432 * floor(($top - 2 * $height) / 0.432) - 0.432}
}

# Place a 2x2 group: the west column is mirrored so that both columns face the channel
proc place_group {prefix x y channel} {
    lassign [macro_size ${prefix}0.u_macro] width height
    set east_x [expr {$x + $width + $channel}]
    place_macro -macro_name ${prefix}0.u_macro -location [list [snap $x] [snap $y]] -orientation MY
    place_macro -macro_name ${prefix}1.u_macro -location [list [snap $x] [snap [expr {$y + $height}]]] -orientation MY
    place_macro -macro_name ${prefix}2.u_macro -location [list [snap $east_x] [snap $y]] -orientation R0
    place_macro -macro_name ${prefix}3.u_macro -location [list [snap $east_x] [snap [expr {$y + $height}]]] -orientation R0
    list [expr {2 * $width + $channel}] [expr {2 * $height}]
}

# Place a facing pair: the mirrored macro west of its channel, the unmirrored one east of it
proc place_pair {west east x y channel} {
    lassign [macro_size $west] width height
    place_macro -macro_name $west -location [list [snap $x] [snap $y]] -orientation MY
    place_macro -macro_name $east -location [list [snap [expr {$x + $width + $channel}]] [snap $y]] -orientation R0
    expr {2 * $width + $channel}
}

# Channels between and inside the groups, kept for the density record: name, box and what it holds
set channels {}
proc channel {name x0 y0 x1 y1 role} {
    lappend ::channels [list $name $x0 $y0 $x1 $y1 $role]
}

if {$macro_arrangement eq "quadrants"} {
    # Release 1.0: egress buffers local in the south-west, remote0 north-east, remote1 south-east
    lassign [macro_size u_egress_local.u_buffer0.u_macro] buffer_width buffer_height
    set egress_width [expr {2 * $buffer_width + $egress_channel}]
    set egress_height [expr {2 * $buffer_height}]
    set remote_x [expr {0.432 * floor(($core_right - $east_band - $egress_width) / 0.432) - 0.432}]
    place_group u_egress_local.u_buffer $core_left $core_bottom $egress_channel
    place_group u_egress_remote1.u_buffer $remote_x $core_bottom $egress_channel
    place_group u_egress_remote0.u_buffer $remote_x [north_bottom $core_top $buffer_height] $egress_channel

    # Ordering ways in the north, west of centre
    lassign [macro_size u_order_table.u_way0.u_macro] way_width way_height
    set order_width [expr {2 * $way_width + $order_channel}]
    set order_x [expr {$core_centre - $group_gap / 2 - $order_width}]
    place_group u_order_table.u_way $order_x [north_bottom $core_top $way_height] $order_channel

    # Context pair west of the ways, facing the volume table across their channel
    lassign [macro_size u_context_table.u_context_lo.u_macro] context_width context_height
    lassign [macro_size u_volume_table.u_volume.u_macro] volume_width volume_height
    set context_x [expr {$order_x - $group_gap - 2 * $context_width - $context_channel}]
    set context_y [north_bottom $core_top $context_height]
    place_macro -macro_name u_context_table.u_context_lo.u_macro \
        -location [list [snap $context_x] [snap $context_y]] -orientation MY
    place_macro -macro_name u_context_table.u_context_hi.u_macro \
        -location [list [snap $context_x] [snap [expr {$context_y + $context_height}]]] -orientation MY
    place_macro -macro_name u_volume_table.u_volume.u_macro \
        -location [list [snap [expr {$context_x + $context_width + $context_channel}]] [expr {0.432 * floor(($core_top - $volume_height) / 0.432)}]] \
        -orientation R0
} elseif {$macro_arrangement eq "stacked"} {
    source flow/macros_stacked.tcl
} elseif {$macro_arrangement eq "rows"} {
    source flow/macros_rows.tcl
} else {
    error "unknown macro arrangement $macro_arrangement"
}

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        puts [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    }
}

# Channel record, for the density of each channel after placement
if {[llength $channels]} {
    set out [open $reports/channels.txt w]
    foreach entry $channels {
        puts $out [format "channel %-22s %8.3f %8.3f %8.3f %8.3f %s" {*}$entry]
    }
    close $out
    puts "wrote [llength $channels] channels to $reports/channels.txt"
}
