# ECO stage: the last timing and limit repairs on the routed database
#
# Reads the routed database, times it on extracted wires at both corners, and repairs only what the reports
# call for: setup below the setup margin, hold below the hold margin, or broken slew, capacitance or fanout
# limits. Each repair round routes and extracts again. Without a miss the database is written unchanged.
# A later functional or metal-only change starts from the same database and uses the same stage.
#
# Margins come from the design's settings, derived in the specification's repair margins section from the
# timing correlation record of its layout. For release 1.0 the flow reads hold up to 3.6 ps above sign-off
# at FF and 8.0 ps at SS, and setup up to 2.7 ps above it, so hold is repaired to 8 ps and setup to 3 ps.

source flow/route_common.tcl
source flow/port_buffers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source flow/route_clocks.tcl

set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_routed"}]
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin

read_db $results/$input_db.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_wire_estimates
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}

# Count the ends and pins that call for repair
proc eco_misses {stage} {
    set misses {}
    foreach corner $::corners {
        lassign [slack_summary $corner max] setup
        lassign [slack_summary $corner min] hold
        if {$setup ne "" && $setup < $::setup_margin} {
            lappend misses "setup $setup ps at [dict get $::corner_label $corner]"
        }
        if {$hold ne "" && $hold < $::hold_margin} {
            lappend misses "hold $hold ps at [dict get $::corner_label $corner]"
        }
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set limits [regexp -all -line {\(VIOLATED\)\s*$} $text]
    if {$limits > 0} {
        lappend misses "$limits slew, capacitance or fanout violations"
    }
    set file [open $::reports/${stage}_misses.txt w]
    puts $file [expr {[llength $misses] ? [join $misses "\n"] : "none"}]
    close $file
    return $misses
}

read_extracted_timing $results/6_eco_input.spef
file delete $results/6_eco_input.spef
report_stage 6_eco_input
set misses [eco_misses 6_eco_input]

if {[llength $misses]} {
    puts "ECO: repairing [join $misses {, }] (margins: setup $setup_margin ps, hold $hold_margin ps)"
    set before [instance_names]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    set added [llength [lmap name [dict keys [instance_names]] { expr {[dict exists $before $name] ? [continue] : $name} }]]
    puts "ECO: $added cells added"
    set violations [detailed_route_num_drvs]
    read_extracted_timing $results/6_eco.spef
    file delete $results/6_eco.spef
} else {
    puts "ECO: the reports call for no repair; the database is written unchanged"
    set violations 0
    read_extracted_timing $results/6_eco.spef
    file delete $results/6_eco.spef
}

puts "ECO: detailed routing holds $violations violations"
require_port_buffers 6_eco
report_stage 6_eco
set left [eco_misses 6_eco]
puts "ECO: left after the stage: [expr {[llength $left] ? [join $left {, }] : {none}}]"
write_clock_arrivals $reports/6_eco_clock.txt
save_stage 6_eco
if {$violations > 0} {
    error "the ECO stage left $violations routing violations"
}
