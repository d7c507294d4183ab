# Worst setup paths at SS and worst hold paths at SS and FF of a stage's database, on the flow's extraction,
# for a closure record. STAGE_DB names the database (default final), COUNT the paths of each kind.

source flow/route_common.tcl

set stage [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "final"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 3}]
read_db $results/$stage.odb
set ::clock_tree_built 1
read_extracted_timing $results/${stage}_paths.spef
file delete $results/${stage}_paths.spef
report_checks -path_delay max -scenes ss -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
    > $reports/${stage}_paths_setup_ss.rpt
report_checks -path_delay min -scenes ss -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
    > $reports/${stage}_paths_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
    > $reports/${stage}_paths_hold_ff.rpt
puts "wrote the worst paths of $stage to $reports"
