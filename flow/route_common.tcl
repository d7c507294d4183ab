# Set-up shared by the stages after placement

set top ilminster_rfe
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram7_128x64}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
set corner_label [dict create ss SS ff FF]
set corner_libs [dict create ss $::env(LIB_DIR) ff $::env(FAST_LIB_DIR)]

# Read the corners, macros last. The SRAM views are typical only, so each corner takes the same one.
define_corners {*}$corners
foreach corner $corners {
    set lib_dir [dict get $corner_libs $corner]
    set label [dict get $corner_label $corner]
    foreach vt {RVT LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${label}_*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $::env(LIB_DIR)/$master.lib
    }
}

# Keep these cells out of repair and out of the clock tree
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Price wires by the platform's layers, and clock wires on M5 where the tree runs
proc set_wire_estimates {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Read a mode's constraints, with port budgets from the tree once it stands
proc read_constraints {{mode func}} {
    read_sdc constraints/$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Repair slew and load with scan_en free. Every mode holds scan_en by case analysis, which hides its tree
# from repair, while sign-off still holds that tree's edges to the limits. The margin covers sign-off's
# slews, which read up to a quarter longer there.
proc repair_design_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 30
    set_case_analysis 0 [get_ports scan_en]
}

# Sum the worst slack, total negative slack and failing ends of one corner
proc slack_summary {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -format end
    }
    set worst 0.0
    set total 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-[0-9.]+)\s*\(VIOLATED\)\s*$} $line -> slack]} {
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
            incr count
        }
    }
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end
    }
    set least ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s*\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            set least $slack
            break
        }
    }
    list $least $worst $total $count
}

# Print and keep setup and hold at both corners
proc report_stage {stage} {
    set summary [open $::reports/${stage}_timing.txt w]
    foreach corner $::corners {
        foreach side {max min} check {setup hold} {
            lassign [slack_summary $corner $side] least worst total count
            set line [format "%s %s %s: worst slack %s ps, TNS %.1f ps, %d failing ends" \
                $stage [dict get $::corner_label $corner] $check $least $total $count]
            puts $line
            puts $summary $line
        }
    }
    close $summary
}

# Write a stage's database and its DEF
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    puts "saved $::results/$name.odb and $name.def"
}
