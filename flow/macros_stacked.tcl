# Compact derivative, stacked arrangement: the 2 x 2 remote buffer groups stacked against the east band,
# the local group in the south-west and the control group in the north-west, with a strip along the west
# edge for the pass-through's first stage. The pass-through crosses between the local and control groups,
# then the middle column, then the stacked pair through the gap between them and on M6 over them.
# Sourced by macros.tcl, whose procedures and core coordinates it uses.

lassign [macro_size u_egress_local.u_buffer0.u_macro] buffer_width buffer_height
set egress_width [expr {2 * $buffer_width + $egress_channel}]
set remote_x [expr {0.432 * floor(($core_right - $east_band - $egress_width) / 0.432) - 0.432}]
set west_x [snap [expr {$core_left + $west_strip}]]
place_group u_egress_remote1.u_buffer $remote_x $core_bottom $egress_channel
set remote0_y [north_bottom $core_top $buffer_height]
place_group u_egress_remote0.u_buffer $remote_x $remote0_y $egress_channel
place_group u_egress_local.u_buffer $west_x $core_bottom $egress_channel

# Control group in the north-west: the context pair facing the volume table, then the ordering ways east of it
lassign [macro_size u_context_table.u_context_lo.u_macro] context_width context_height
lassign [macro_size u_volume_table.u_volume.u_macro] volume_width volume_height
lassign [macro_size u_order_table.u_way0.u_macro] way_width way_height
set context_y [north_bottom $core_top $context_height]
place_macro -macro_name u_context_table.u_context_lo.u_macro -location [list $west_x [snap $context_y]] -orientation MY
place_macro -macro_name u_context_table.u_context_hi.u_macro \
    -location [list $west_x [snap [expr {$context_y + $context_height}]]] -orientation MY
set volume_x [snap [expr {$west_x + $context_width + $context_channel}]]
place_macro -macro_name u_volume_table.u_volume.u_macro \
    -location [list $volume_x [expr {0.432 * floor(($core_top - $volume_height) / 0.432)}]] -orientation R0
set order_x [snap [expr {$volume_x + $volume_width + $group_gap}]]
place_group u_order_table.u_way $order_x [north_bottom $core_top $way_height] $order_channel

# Edges of the groups, for the channels
set local_top [expr {[snap [expr {$core_bottom + $buffer_height}]] + $buffer_height}]
set local_east [expr {[snap [expr {$west_x + $buffer_width + $egress_channel}]] + $buffer_width}]
set control_bottom [snap $context_y]
set control_east [expr {[snap [expr {$order_x + $way_width + $order_channel}]] + $way_width}]
set remote1_top $local_top
set remote_east [expr {[snap [expr {$remote_x + $buffer_width + $egress_channel}]] + $buffer_width}]
set buffer_channel_x [list [expr {$buffer_width}] [expr {$buffer_width + $egress_channel}]]

channel west_strip $core_left $core_bottom $west_x $core_top "pass-through stage 1"
channel mid_west $west_x $local_top $control_east $control_bottom "pass-through, local and control logic"
channel middle $control_east $core_bottom $remote_x $core_top "ingress, descriptor path, fan-out, completion"
channel pinch $remote_x $remote1_top $remote_east $remote0_y "pass-through and remote logic between the stacked groups"
channel east_band $remote_east $core_bottom $core_right $core_top "east port registers"
foreach {name x y} [list local $west_x $core_bottom remote1 $remote_x $core_bottom remote0 $remote_x $remote0_y] {
    channel ${name}_group [expr {[snap $x] + $buffer_width}] $y [snap [expr {$x + $buffer_width + $egress_channel}]] \
        [expr {[snap [expr {$y + $buffer_height}]] + $buffer_height}] "collars, capture registers and BIST of $name"
}
channel ways_group [expr {$order_x + $way_width}] $control_bottom [snap [expr {$order_x + $way_width + $order_channel}]] \
    $core_top "ordering compare"
channel context_group [expr {$west_x + $context_width}] $control_bottom $volume_x $core_top "context and volume collars"

# The pass-through enters in the middle of the channel between the local and control groups
set pass_in_centre [expr {($local_top + $control_bottom) / 2}]
