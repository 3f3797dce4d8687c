source $::env(MANUS_FLOW_DIR)/scan_gates.tcl
source $::env(MANUS_FLOW_DIR)/spares.tcl
source $::env(MANUS_FLOW_DIR)/fanout_tree.tcl
