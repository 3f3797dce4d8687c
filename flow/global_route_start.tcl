# Hook before global routing (PRE_GLOBAL_ROUTE_TCL): routing capacity, then the diodes of the
# macro pins and of the cell inputs that the macros drive.
source $::env(MANUS_FLOW_DIR)/pre_global_route.tcl
source $::env(MANUS_FLOW_DIR)/macro_diodes.tcl
macro_diodes
