# Functional mode

# Clock
create_clock -name clk -period 1066.6 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low: the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Reset and MBIST pin budgets
set control_input_max 430
set control_output_max 430

# Scan pin budgets
# The scan flip-flop's SI setup check holds whatever scan_en is, so the chain ends are timed here too and take
# the south edge budget.
set scan_input_max 430
set scan_output_max 430

source [file join [file dirname [info script]] interfaces.sdc]
