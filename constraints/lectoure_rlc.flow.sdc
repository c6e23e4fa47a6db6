source [file join $::env(PROJECT_ROOT) constraints lectoure_rlc.func.sdc]

# the flow leaves scan_en free, so that the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]

# scan_en moves only in shift mode, whose period is eight core periods, so its spread over the die is
# timed against that and not against a core period
set_multicycle_path -setup 8 -from [get_ports scan_en]
# hold stays on the launching edge
set_multicycle_path -hold 7 -from [get_ports scan_en]

# The ring registers take scan_en across into ring_clk, whose shift period is also 10 ns. The
# crossing limit of one core period between the clocks would otherwise bind it, with the spine's
# mean clock arrival already in its input delay.
set_max_delay [expr {8 * [get_property [get_clocks clk] period]}] -ignore_clock_latency \
  -from [get_ports scan_en] -to [get_clocks ring_clk]

# scan_en is free here, so the scan inputs keep the single-cycle check that func relaxes
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
