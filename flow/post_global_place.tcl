source $::env(MANUS_FLOW_DIR)/scan_gates.tcl
source $::env(MANUS_FLOW_DIR)/spares.tcl
