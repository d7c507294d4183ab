# Set-up shared by the stages after placement

set top ilminster_rfe
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Folder of the design's constraint files, one for each mode: the settings name it, and make passes it on
# (release 1.0, 1.1 and 2.0 read constraints/, the speed grade constraints/fast/)
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne "" ? $::env(CONSTRAINTS_DIR) : "constraints"}]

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
    read_sdc $::constraints_dir/$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Extract the wires, give each corner its own copy of the parasitics, and then read the mode's constraints
# again. The port budgets' reference pins come from the clock arrivals when the SDC is read: read before
# the parasitics, they were chosen from unextracted wires, and the flow read fast-corner hold of port paths
# up to 7 ps above sign-off (the timing correlation record).
proc read_extracted_timing {spef {mode func}} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_constraints $mode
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
    write_setup_ends $::reports/${stage}_ends_ss.txt 30
}

# Kind of the pin at either end of a path: a port, an SRAM's pin or a register's (or other cell's) pin
proc pin_kind {pin_name} {
    if {[string first "/" $pin_name] < 0} {
        return port
    }
    set inst [$::ends_block findInst [string range $pin_name 0 [expr {[string last "/" $pin_name] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return sram
    }
    return cell
}

# Every setup end at SS below a slack limit (ps), worst first: slack, the kinds of both ends, start and end pins
proc write_setup_ends {file_name limit} {
    set ::ends_block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack]
    set out [open $file_name w]
    puts $out "# setup ends at SS below $limit ps: slack_ps start_kind end_kind startpoint endpoint"
    foreach path_end $ends {
        set start [get_full_name [$path_end startpoint]]
        set end [get_full_name [$path_end endpoint]]
        puts $out [format "%.2f %s %s %s %s" [expr {[$path_end slack] * 1e12}] [pin_kind $start] [pin_kind $end] $start $end]
    }
    puts $out "# end of list: [llength $ends] ends"
    close $out
}

# Write a stage's database and its DEF
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    puts "saved $::results/$name.odb and $name.def"
}

# Put the hand-off note at the head of a view, in place of the writer's own first line if it has one
proc mark_generated {file_name comment_open {comment_close ""}} {
    set note "${comment_open}Generated by make handoff from the routed layout of ilminster_rfe. Do not edit.${comment_close}"
    set in [open $file_name]
    set lines [split [read $in] "\n"]
    close $in
    if {[string match "*generated-by:*" [lindex $lines 0]]} {
        set lines [lreplace $lines 0 0 $note]
    } else {
        set lines [linsert $lines 0 $note]
    }
    set out [open $file_name w]
    puts -nonewline $out [join $lines "\n"]
    close $out
}
