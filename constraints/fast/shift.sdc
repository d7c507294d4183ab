# Scan shift mode of the speed grade (release 3.0): the shift clock stays at 100 MHz, as in release 1.0

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high: every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Reset and MBIST pin budgets
set control_input_max 2000
set control_output_max 430

# Scan pin budgets
set scan_input_max 2000
set scan_output_max 2000

# The outside budgets of the ports are release 1.0's, in picoseconds
source [file join [file dirname [file dirname [info script]]] interfaces.sdc]
