set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so they carry twice the derate
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is driven or captured by a spine register of the top a few tens of um away, which needs
# well under 200 ps for its clock-to-output and wire. The outside gets 500 ps and the partition the rest.
set spine_max 500

# A spine register can be clocked ahead of this partition's registers, so no outside delay counts for hold.
set spine_min 0

# rst_n is the exception to the rule above. One register of the top's reset pipeline drives rst_n of
# all eight partitions over a buffered net across the die, so the 500 ps here only sets the
# partition's own share. The top's sign-off times that net into this partition's timing view.
set_input_delay {*}$outside -max $spine_max [get_ports {rst_n tick}]
set_input_delay {*}$outside -min $spine_min [get_ports {rst_n tick}]

# nack commands
set_input_delay {*}$outside -max $spine_max [get_ports {nack_data[*] nack_valid}]
set_input_delay {*}$outside -min $spine_min [get_ports {nack_data[*] nack_valid}]
set_output_delay {*}$outside -max $spine_max [get_ports nack_ready]
set_output_delay {*}$outside -min $spine_min [get_ports nack_ready]

# new pdus
set_input_delay {*}$outside -max $spine_max [get_ports {pdu_data[*] pdu_valid}]
set_input_delay {*}$outside -min $spine_min [get_ports {pdu_data[*] pdu_valid}]
set_output_delay {*}$outside -max $spine_max [get_ports {pdu_ready pdu_full pdu_poll}]
set_output_delay {*}$outside -min $spine_min [get_ports {pdu_ready pdu_full pdu_poll}]

# retransmissions
set_input_delay {*}$outside -max $spine_max [get_ports {retx_ready retx_done}]
set_input_delay {*}$outside -min $spine_min [get_ports {retx_ready retx_done}]
set_output_delay {*}$outside -max $spine_max [get_ports {retx_data[*] retx_valid}]
set_output_delay {*}$outside -min $spine_min [get_ports {retx_data[*] retx_valid}]

# releases
set_input_delay {*}$outside -max $spine_max [get_ports rel_ready]
set_input_delay {*}$outside -min $spine_min [get_ports rel_ready]
set_output_delay {*}$outside -max $spine_max [get_ports {rel_data[*] rel_valid}]
set_output_delay {*}$outside -min $spine_min [get_ports {rel_data[*] rel_valid}]

# registers
set_input_delay {*}$outside -max $spine_max [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min $spine_min [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $spine_max [get_ports {cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -min $spine_min [get_ports {cfg_rdata[*] cfg_rvalid}]

# Scan ports meet the block's own south-edge pins with no spine register between. The block gives
# the chip 40% of the period there (500 ps in func), and the block's port buffer, its wire and the
# buffer beside this partition's pin take the next 150 ps, so the outside gets 650 ps. At 500 ps the
# partition's hold delay cells on scan_in used the top's share, and the flat func path from scan_in[7]
# missed setup by 6.8 ps.
set scan_max 650
set_input_delay {*}$outside -max $spine_max [get_ports scan_en]
set_input_delay {*}$outside -min $spine_min [get_ports scan_en]
set_input_delay {*}$outside -max $scan_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $spine_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $spine_min [get_ports {scan_out[*]}]
