# Timing model of one corner

# The session loads its corner alone: with several, the fast model took the slow clock-to-output times.
source flow/route_common.tcl

set handoff $::env(HANDOFF_DIR)
set corner [lindex $corners 0]
read_db $results/final.odb

# Read the parasitics, then the constraints without set_driving_cell, which would count the clock port's
# driver into every arc; read after the parasitics, the port budgets count from the extracted clock arrivals
set ::clock_tree_built 1
read_spef $handoff/${top}_$corner.spef
read_sdc $handoff/model_sdc[string range $constraints_dir [string length constraints] end]/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
mark_generated $handoff/${top}_$corner.lib "/* " " */"
puts "wrote $handoff/${top}_$corner.lib"
