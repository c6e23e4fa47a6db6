create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rlc_window.common.sdc]
