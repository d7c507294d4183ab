# Final stage

source flow/route_common.tcl
source flow/route_clocks.tcl

read_db $results/6_eco.odb
set block [ord::get_db_block]

# Fill the rows and connect the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Check the routed layout once more
check_placement
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [detailed_route_num_drvs]
set faults [check_wiring]
set routed [design_is_routed -verbose]
check_antennas -report_file $reports/final_antennas.rpt
puts "final layout: $violations routing violations, $faults wiring faults, routed $routed"

# Count the hold buffers of all stages, and those that serve SRAM inputs alone
set hold_cells [lmap inst [$block getInsts] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]
set sram_cells [lmap inst $hold_cells { expr {[llength [macros_served $inst]] ? $inst : [continue]} }]
puts "final layout: [llength $hold_cells] hold buffers, [llength $sram_cells] of them in front of SRAM inputs alone"

# Write the database, the DEF and the netlist without fill and taps
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
puts "wrote $results/final.odb, final.def and final.v"
if {$violations > 0 || $faults > 0 || !$routed} {
    error "the final layout is not clean"
}
