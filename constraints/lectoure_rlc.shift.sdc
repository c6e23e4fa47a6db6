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

# The tester drives both clocks from one source in shift, rising together, so the transfers of scan
# chain 0 through its lockup latches keep their hold checks at every corner. Only a crossing that ends
# at a D pin is cut for hold, because scan_en = 1 selects SI at every scan flop in this mode.
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "name == D"]
# the same for the acknowledge and read data into ring_clk
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins -of_objects [all_registers -edge_triggered -clock ring_clk] -filter "name == D"]
