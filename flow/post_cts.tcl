# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean register clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MANUS_FLOW_SDC)
estimate_parasitics -placement

# APB TREE BALANCE
# In shift and capture, test_clk reaches the APB registers through their own
# gate, and that tree is about 1.3 ns shallower than the core's. Delay cells
# go in ahead of the APB gate until the APB registers' mean arrival meets
# the core registers', so that chains and APB ports see no skew between the
# trees. In functional mode the APB ports count from pclk's own mean
# arrival, so the added latency costs them nothing.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set apb_pins [all_registers -clock pclk -clock_pins]
set core_pins [all_registers -clock clk_core -clock_pins]
set_case_analysis 1 [get_ports test_mode]
set apb_mean [mean_arrival $apb_pins]
set core_mean [mean_arrival $core_pins]

set gate_pin [get_pins u_apb_gate.u_gate/CLK]
set gate_box [[sta::sta_to_db_inst [get_cells u_apb_gate.u_gate]] getBBox]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double([$gate_box xMin]) / $units}] [expr {double([$gate_box yMin]) / $units}]]
set count 0
set step 0.0
while {$core_mean - $apb_mean > $step / 2 && $count < 8} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $gate_pin \
    -location $location -buffer_name apb_balance_$count
  incr count
  estimate_parasitics -placement
  set before $apb_mean
  set apb_mean [mean_arrival $apb_pins]
  set step [expr {$apb_mean - $before}]
}
puts [format "APB tree: %d delay cells, mean arrival %.3f ns against the core's %.3f ns" \
  $count $apb_mean $core_mean]
unset_case_analysis [get_ports test_mode]

# REPAIR
repair_timing_helper

# LEGALIZE
detailed_placement
check_placement -verbose
