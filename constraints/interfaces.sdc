# Port environment and interface budgets

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells take twice the derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Host interfaces, north edge
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max 480 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 430 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Local egress and ack, south edge
set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$outside -max 430 $local_inputs
set_input_delay {*}$outside -min 0 $local_inputs
set_output_delay {*}$outside -max 430 $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs

# Replica egress and acks, east edge
set remote_inputs [get_ports -filter "direction == input" remote*]
set remote_outputs [get_ports -filter "direction == output" remote*]
set_input_delay {*}$outside -max 535 $remote_inputs
set_input_delay {*}$outside -min 0 $remote_inputs
set_output_delay {*}$outside -max 535 $remote_outputs
set_output_delay {*}$outside -min 0 $remote_outputs

# Pass-through, west in and east out
set_input_delay {*}$outside -max 585 [get_ports pass_in*]
set_input_delay {*}$outside -min 0 [get_ports pass_in*]
set_output_delay {*}$outside -max 585 [get_ports pass_out*]
set_output_delay {*}$outside -min 0 [get_ports pass_out*]

# Reset and MBIST pins, south edge
set_input_delay {*}$outside -max $control_input_max [get_ports {rst_n mbist_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n mbist_start}]
set_output_delay {*}$outside -max $control_output_max [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail*}]

# Scan pins, south edge
set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
