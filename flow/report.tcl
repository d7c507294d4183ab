# Placed timing report for one mode

source flow/common.tcl

set mode $::env(MODE)
read_db $results/3_placed.odb
read_sdc $constraints_dir/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Keep the scan pin paths apart: in func and mbist they end at SI pins that scan_en holds unused.
group_path -name scan_pins -from [get_ports scan_in*]
group_path -name scan_pins -to [get_ports scan_out*]

# Sum the failing functional endpoints
proc failing_ends {group} {
    with_output_to_variable text {
        report_checks -path_delay max -path_group $group -group_path_count 1000000 -endpoint_path_count 1 \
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
    list $worst $total $count
}

set summary [open $reports/timing_$mode.txt w]
lassign [failing_ends clk] worst total count
puts $summary [format "mode %s corner SS setup: functional WNS %.1f ps, TNS %.1f ps, %d failing ends" $mode $worst $total $count]
lassign [failing_ends scan_pins] worst total count
puts $summary [format "mode %s corner SS setup: scan pin paths WNS %.1f ps, TNS %.1f ps, %d failing ends" $mode $worst $total $count]
close $summary

report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 > $reports/paths_$mode.rpt
report_checks -path_delay max -path_group clk -group_path_count 200 -format end > $reports/ends_$mode.rpt
check_setup -verbose > $reports/check_setup_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.rpt
