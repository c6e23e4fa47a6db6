source [file join $::env(PROJECT_ROOT) constraints rlc_window.func.sdc]

# the flow leaves scan_en free, so that the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]
