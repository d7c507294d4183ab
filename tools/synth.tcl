# Synthesis of ilminster_rfe

set top ilminster_rfe
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(THREADS)

# Read the slow-corner cells, macros last
foreach vt {L SL R} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Keep to cells that have a scan twin and route well
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by unit for the count, with logic still optimised across the units' borders
set_keep_hierarchy -all -across

# Read the design
read_rtl -top $top -parameter CONTEXTS=$::env(CONTEXTS) {*}$::env(SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep the clock gates that the RTL instantiates (the cell inside clock_gate is u_icg)
set_dont_touch [get_cells -hierarchical *u_icg]

# Build and write, with the inner stages that guide the equivalence checker
synthesize -stages $::env(REPORT_DIR)/stages
report_results
report_cell_usage > $::env(REPORT_DIR)/cell_usage.rpt
report_checks -path_count 20 > $::env(REPORT_DIR)/paths.rpt
write_netlist -flat -paths $::env(NETLIST)
