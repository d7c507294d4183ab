# Routing stage

source flow/route_common.tcl
source flow/port_buffers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source flow/route_clocks.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set block [ord::get_db_block]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Signals on M2 to M7, clocks from M4. M8 and M9 carry the supply mesh alone.
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}

# Keep a share of each layer for detailed routing. M2 and M3 also carry the rails' vias and pin access.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Sum the gcells that use part of the reserve, from the congestion report
proc reserve_use {report} {
    set edges 0
    set tracks 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
            incr edges
            incr tracks [expr {$usage - $capacity}]
        }
    }
    close $file
    puts "global routing: $edges gcell edges use $tracks tracks of the reserve, none lacks a real track"
}

# Route globally. Without -allow_congestion the router stops on any gcell edge that lacks real tracks,
# and the database is kept for a look at the congestion.
if {[catch {global_route -verbose -congestion_iterations 100 -congestion_report_file $reports/5_global_congestion.rpt} message]} {
    save_stage 5_global_failed
    error "global routing left overflow, see $reports/5_global_congestion.rpt: $message"
}
reserve_use $reports/5_global_congestion.rpt

# A comparison of floorplans stops at the global route, with its timing at both corners
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
    estimate_parasitics -global_routing
    report_stage 5_global
    save_stage 5_global
    exit
}

# Repair on the global routes, padding only the ends that miss hold
estimate_parasitics -global_routing
report_stage 5_global
repair_design_with_scan_enable
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3 -hold_missed_only
buffer_bare_ports 5_global
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_repaired_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_repaired

# Check antennas on the global routes. The kit's LEF states no antenna rules and the kit has no diode cell,
# so the check is kept for the record and repair may only bridge.
check_antennas -report_file $reports/5_global_antennas.rpt
repair_antennas -jumper_only

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed routing left $violations violations"
check_antennas -report_file $reports/5_routed_antennas.rpt
save_stage 5_routed

# Time on extracted wires, each corner with its own copy of the parasitics, and the constraints read again
# after them, so that the port budgets count from the clock arrivals on the extracted tree
read_extracted_timing $results/5_routed.spef
report_stage 5_routed
write_clock_arrivals $reports/5_routed_clock.txt
if {$violations > 0} {
    error "detailed routing left $violations violations"
}
