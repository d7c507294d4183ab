# Placement stage

source flow/common.tcl
source flow/port_buffers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]

read_db $results/1_floorplan.odb
read_sdc $constraints_dir/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}

source flow/scan_swap.tcl

# Where the settings give a box for the pass-through's first stage, its registers are held inside it, beside the
# pass_in pins on the west edge. The placer otherwise pulls them towards the second stage, up to 190 um from their
# pins, and the input hop then spends its budget on a long wire (the speed grade's closure record).
if {[info exists pass_in_stage_box]} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block pass_in_stage]
    odb::dbBox_create $region {*}[lmap value $pass_in_stage_box { expr {round($value * $dbu)} }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region pass_in_stage]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match {u_pass_through.west_stage*} [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 528} {
        error "the pass-through's first stage has $members registers, 528 expected"
    }
    puts "held $members registers of the pass-through's first stage in [join $pass_in_stage_box { }]"
}

# Spread the cells
global_placement -timing_driven -density $placement_density
source flow/scan_stitch.tcl
save_stage 2_global

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair with ideal clocks at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
# Setup repair may remove a port buffer again; the clock and scan_en get theirs with the tree
buffer_bare_ports 3_placed {clk scan_en}
detailed_placement
check_placement

report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 > $reports/place_func_setup.rpt
save_stage 3_placed
write_verilog $results/3_placed.v
