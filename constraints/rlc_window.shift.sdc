create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is held high for the whole of shift mode
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rlc_window.common.sdc]
