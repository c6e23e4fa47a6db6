create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan_en is held high for the whole of shift mode
set_case_analysis 1 [get_ports scan_en]

# every port on clk gets 40% of the shift period
set status_budget 4000
set pdu_budget 4000
set release_budget 4000
set retransmission_budget 4000

source [file join [file dirname [info script]] lectoure_rlc.common.sdc]
