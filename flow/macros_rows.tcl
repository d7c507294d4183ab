# Compact derivative, rows arrangement: each buffer group as a row of two facing pairs, remote0 in the
# north, remote1 in the middle and local in the south, east-aligned against the east band. The control
# macros stand in a column west of the rows: the ordering ways in the north-west, the context pair and the
# volume table in the south-west, and the pass-through enters between them and crosses in the channels
# between the rows. Sourced by macros.tcl, whose procedures and core coordinates it uses.

lassign [macro_size u_egress_local.u_buffer0.u_macro] buffer_width buffer_height
set pair_width [expr {2 * $buffer_width + $egress_channel}]
set east_pair_x [expr {0.432 * floor(($core_right - $east_band - $pair_width) / 0.432) - 0.432}]
set west_pair_x [expr {0.432 * floor(($east_pair_x - $pair_gap - $pair_width) / 0.432) - 0.432}]
set local_y $core_bottom
set remote0_y [expr {0.432 * floor(($core_top - $buffer_height) / 0.432) - 0.432}]
set local_top [expr {[snap $local_y] + $buffer_height}]
set remote1_y [snap [expr {($local_top + $remote0_y - $buffer_height) / 2}]]
foreach {group y} [list local $local_y remote1 $remote1_y remote0 $remote0_y] {
    place_pair u_egress_$group.u_buffer0.u_macro u_egress_$group.u_buffer2.u_macro $west_pair_x $y $egress_channel
    place_pair u_egress_$group.u_buffer1.u_macro u_egress_$group.u_buffer3.u_macro $east_pair_x $y $egress_channel
}

# Control column: ordering ways in the north-west, context pair and volume table in the south-west
lassign [macro_size u_context_table.u_context_lo.u_macro] context_width context_height
lassign [macro_size u_volume_table.u_volume.u_macro] volume_width volume_height
lassign [macro_size u_order_table.u_way0.u_macro] way_width way_height
set ways_y [north_bottom $core_top $way_height]
place_group u_order_table.u_way $core_left $ways_y $order_channel
place_macro -macro_name u_context_table.u_context_lo.u_macro -location [list [snap $core_left] [snap $core_bottom]] -orientation MY
place_macro -macro_name u_context_table.u_context_hi.u_macro \
    -location [list [snap $core_left] [snap [expr {$core_bottom + $context_height}]]] -orientation MY
set volume_x [snap [expr {$core_left + $context_width + $context_channel}]]
place_macro -macro_name u_volume_table.u_volume.u_macro -location [list $volume_x [snap $core_bottom]] -orientation R0

set context_top [expr {[snap [expr {$core_bottom + $context_height}]] + $context_height}]
set remote1_top [expr {$remote1_y + $buffer_height}]
set rows_east [expr {[snap [expr {$east_pair_x + $buffer_width + $egress_channel}]] + $buffer_width}]
set west_pair_east [expr {[snap [expr {$west_pair_x + $buffer_width + $egress_channel}]] + $buffer_width}]

channel west_gap $core_left $context_top $west_pair_x $ways_y "pass-through stage 1, control logic"
channel west_column [expr {$volume_x + $volume_width}] $core_bottom $west_pair_x $core_top "control logic beside the rows"
channel row_south $west_pair_x $local_top $rows_east $remote1_y "pass-through, local and remote1 logic"
channel row_north $west_pair_x $remote1_top $rows_east $remote0_y "pass-through, remote logic"
channel east_band $rows_east $core_bottom $core_right $core_top "east port registers"
foreach {group y} [list local $local_y remote1 $remote1_y remote0 $remote0_y] {
    foreach {pair x} [list w $west_pair_x e $east_pair_x] {
        channel ${group}_pair_$pair [expr {[snap $x] + $buffer_width}] $y [snap [expr {$x + $buffer_width + $egress_channel}]] \
            [expr {$y + $buffer_height}] "collars and capture registers of $group"
    }
    channel ${group}_between $west_pair_east $y $east_pair_x [expr {$y + $buffer_height}] "gap between the pairs of $group"
}
channel ways_group [expr {$core_left + $way_width}] $ways_y [snap [expr {$core_left + $way_width + $order_channel}]] \
    $core_top "ordering compare"
channel context_group [expr {$core_left + $context_width}] $core_bottom $volume_x $context_top "context and volume collars"

# The pass-through enters between the context and ordering groups of the control column
set pass_in_centre [expr {($context_top + $ways_y) / 2}]
