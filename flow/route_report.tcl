# Final timing of one mode

source flow/route_common.tcl

set mode $::env(MODE)
read_db $results/final.odb
set ::clock_tree_built 1

# Extract the final wires, give each corner its own copy, and read the constraints after them
read_extracted_timing $results/final_$mode.spef $mode
file delete $results/final_$mode.spef

report_stage final_$mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 > $reports/final_${mode}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/final_${mode}_hold.rpt
