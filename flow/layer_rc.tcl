# WIRE RC BY CORNER
# Sign-off times the slow corner with 12% more wire capacitance than nominal and the fast corner
# with 12% less. The platform's values are read as nominal, and each corner gets its own copy
# so that repair at every stage sees the same spread.
set ::manus_rc_calls {}
rename ::set_layer_rc ::manus_set_layer_rc
rename ::set_wire_rc ::manus_set_wire_rc
proc ::set_layer_rc {args} { lappend ::manus_rc_calls [list ::manus_set_layer_rc $args] }
proc ::set_wire_rc {args} { lappend ::manus_rc_calls [list ::manus_set_wire_rc $args] }
source $::env(PLATFORM_DIR)/setRC.tcl
rename ::set_layer_rc {}
rename ::set_wire_rc {}
rename ::manus_set_layer_rc ::set_layer_rc
rename ::manus_set_wire_rc ::set_wire_rc

foreach corner [sta::scenes] {
  set scale [expr {$corner eq "fast" ? 0.88 : 1.12}]
  foreach call $::manus_rc_calls {
    lassign $call command arguments
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
      lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
    }
    [string map {manus_ {}} $command] -corner $corner {*}$arguments
  }
}
