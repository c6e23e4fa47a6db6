set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]

# status stream
set status_inputs [get_ports {status_tdata[*] status_tkeep[*] status_tlast status_tdest[*] status_tvalid}]
set_input_delay {*}$outside -max $status_budget $status_inputs
set_input_delay {*}$outside -min 0 $status_inputs
set_output_delay {*}$outside -max $status_budget [get_ports status_tready]
set_output_delay {*}$outside -min 0 [get_ports status_tready]

# new pdus
set_input_delay {*}$outside -max $pdu_budget [get_ports {pdu_data[*] pdu_valid}]
set_input_delay {*}$outside -min 0 [get_ports {pdu_data[*] pdu_valid}]
set_output_delay {*}$outside -max $pdu_budget [get_ports {pdu_ready pdu_full[*] pdu_poll[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pdu_ready pdu_full[*] pdu_poll[*]}]

# releases
set_input_delay {*}$outside -max $release_budget [get_ports rel_ready]
set_input_delay {*}$outside -min 0 [get_ports rel_ready]
set_output_delay {*}$outside -max $release_budget [get_ports {rel_data[*] rel_valid}]
set_output_delay {*}$outside -min 0 [get_ports {rel_data[*] rel_valid}]

# retransmissions
set_input_delay {*}$outside -max $retransmission_budget [get_ports retx_ready]
set_input_delay {*}$outside -min 0 [get_ports retx_ready]
set_output_delay {*}$outside -max $retransmission_budget [get_ports {retx_data[*] retx_valid}]
set_output_delay {*}$outside -min 0 [get_ports {retx_data[*] retx_valid}]

# scan
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# register ring
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_in_sof}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid ring_out_sof}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The resets are asynchronous at the pins and enter only their sync_2ff first stages. The input delays
# only make the timer follow their paths, and the bound of one core period leaves the synchronizer most
# of its resolution time.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring and core domains meet only in the register bridge, through sync_2ff on the request and the
# acknowledge, with address and data held while the handshake is busy. Paths between the clocks are
# bounded to one core period. Their hold checks are left to each mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# acknowledge and read data back to the ring, bounded as above
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
