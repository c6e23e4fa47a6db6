source [file join $::env(PROJECT_ROOT) constraints rlc_window.func.sdc]

# the flow leaves scan_en free, so that the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]

# Repair splits every net past this fanout before routing. Without a limit, one register's output
# kept 93 loads on a single BUFx10 through placement, and after detailed routing its slew was 374 ps
# against the 320 ps limit.
set_max_fanout 32 [current_design]
