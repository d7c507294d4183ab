# Clock tree stage

source flow/route_common.tcl
source flow/port_buffers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source flow/route_clocks.tcl

read_db $::env(PLACED_DB)
read_constraints
set_wire_estimates
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}

# Buffer the scan enable port. buffer_ports leaves inputs under case analysis alone.
insert_buffer -net scan_en -buffer_cell BUFx6f_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port

# Take the SRAM clock pins off the clock net, so that the tree builder makes no macro tree
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}
puts "took [llength $sram_clock_pins] SRAM clock pins off the tree"

# Build one tree from clk
set clock_buffer BUFx12f_ASAP7_75t_R
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew 20 -max_slew 45
set ::clock_tree_built 1

# Hang each SRAM on the tree, ahead of its registers
hang_macros_on_tree $sram_clock_pins $clock_buffer 15 100
detailed_placement

# Order each scan chain by clock leaf
source flow/scan_reorder.tcl

# Time against the tree, with the port budgets that follow it
read_constraints
estimate_parasitics -placement
report_stage 4_cts_built
report_clock_latency -digits 1

# Repair setup, then hold with a margin for routing. Hold may use the kit's delay cells, and pads only the
# ends that miss the margin: padding the ends that met it narrowly cost about 2,000 more buffers here.
repair_design_with_scan_enable
set before_repair [instance_names]
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -hold_missed_only
count_macro_hold_buffers $before_repair $reports/4_cts_sram_hold.txt
buffer_bare_ports 4_cts
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_clock_arrivals $reports/4_cts_clock.txt
save_stage 4_cts
