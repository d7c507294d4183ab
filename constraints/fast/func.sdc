# Functional mode of the speed grade (release 3.0)

# Clock: 1.000 GHz, the DPU fabric clock
create_clock -name clk -period 1000.0 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low: the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Reset and MBIST pin budgets, in picoseconds as release 1.0's, since the logic outside the block is unchanged
set control_input_max 430
set control_output_max 430

# Scan pin budgets
# The scan flip-flop's SI setup check holds whatever scan_en is, so the chain ends are timed here too and take
# the south edge budget.
set scan_input_max 430
set scan_output_max 430

# The outside budgets of the ports are release 1.0's, in picoseconds
source [file join [file dirname [file dirname [info script]]] interfaces.sdc]
