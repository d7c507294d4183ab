# Floorplan stage

source flow/common.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

read_verilog $::env(NETLIST)
link_design $top
read_sdc $constraints_dir/func.sdc

# Size the core from the synthesized cells and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set row_height 0.27
set site_width 0.054
set sized_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
set sized_width [expr {$site_width * round($sized_height * $core_aspect / $site_width)}]
puts [format "outline from the synthesized area: core %.3f x %.3f um" $sized_width $sized_height]

# The core comes from the settings: release 1.0's outline frozen at RTL freeze, or the compact derivative's
# outline within its die area limit
puts [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl

# Cut rows round the macros and add taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the grid before the pins, so that pins keep clear of its stacks
source flow/power.tcl
source flow/pins.tcl

report_design_area
save_stage 1_floorplan
