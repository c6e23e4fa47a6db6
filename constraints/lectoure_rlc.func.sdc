create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan_en is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# port budgets against clk
set status_budget 650
set pdu_budget 450
set release_budget 550
set retransmission_budget 500

source [file join [file dirname [info script]] lectoure_rlc.common.sdc]

# the clocks are asynchronous and the handshake holds the data, so a crossing has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation in this direction either
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Each scan input reaches only the SI pins of its chain's first flops, which scan_en = 0 deselects in
# this mode. Its setup is held to one shift period, eight core periods, and its hold stays on the
# launching edge. scripts/flat_timing.tcl checks both facts on the netlists.
set_multicycle_path -setup 8 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 7 -from [get_ports {scan_in[*]}]
