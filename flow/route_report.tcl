# Final timing of one mode

source flow/route_common.tcl

set mode $::env(MODE)
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints $mode

# Extract the final wires and give each corner its own copy
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final_$mode.spef
foreach corner $corners {
    read_spef -corner $corner $results/final_$mode.spef
}
file delete $results/final_$mode.spef

report_stage final_$mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 > $reports/final_${mode}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/final_${mode}_hold.rpt
