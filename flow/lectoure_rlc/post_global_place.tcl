source $::env(FLOW_DIR)/lectoure_rlc/scan_stitch.tcl
source $::env(FLOW_DIR)/lectoure_rlc/port_buffers.tcl
