# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean register clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MANUS_FLOW_SDC)
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# CORE GROUP BALANCE
# The four group gates' trees come out of the tree builder with mean arrivals up to 0.25 ns apart
# at the slow corner, and with gated and free branches under each, their spread adds up: in
# run clean-09 clk_core reached 0.620 ns of skew after routing against the 0.6 ns limit, while no
# group spread over more than 0.42 ns. Buffers go in ahead of each earlier group gate until its
# registers' mean arrival is within half a step of the latest group's.
proc core_group {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set level 0} {$level < 80} {incr level} {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    if {[regexp {^u_core_gate(\d)\.u_gate$} [$inst getName] -> group]} {
      return $group
    }
    set iterm [$inst findITerm [expr {[[$inst getMaster] getName] == "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

set_case_analysis 0 [get_ports test_mode]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set group [core_group $pin]
  if {$group != ""} {
    lappend group_pins($group) $pin
  }
}
set latest 0.0
foreach group {0 1 2 3} {
  set group_mean($group) [mean_arrival $group_pins($group)]
  set latest [expr {max($latest, $group_mean($group))}]
}
foreach group {0 1 2 3} {
  set gate_pin [get_pins u_core_gate$group.u_gate/CLK]
  set gate_box [[sta::sta_to_db_inst [get_cells u_core_gate$group.u_gate]] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double([$gate_box xMin]) / $units}] [expr {double([$gate_box yMin]) / $units}]]
  set start $group_mean($group)
  set count 0
  set step 0.0
  while {$latest - $group_mean($group) > $step / 2 && $count < 6} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $gate_pin -location $location \
      -buffer_name core_balance_${group}_$count
    incr count
    estimate_parasitics -placement
    set before $group_mean($group)
    set group_mean($group) [mean_arrival $group_pins($group)]
    set step [expr {$group_mean($group) - $before}]
  }
  puts [format "core group %d: %d registers, %d buffers, mean arrival %.3f to %.3f ns against %.3f ns" \
    $group [llength $group_pins($group)] $count $start $group_mean($group) $latest]
}
unset_case_analysis [get_ports test_mode]

# APB TREE BALANCE
# In shift and capture, test_clk reaches the APB registers through their own
# gate, and that tree is about 1.3 ns shallower than the core's. Delay cells
# go in ahead of the APB gate until the APB registers' mean arrival meets
# the core registers', so that chains and APB ports see no skew between the
# trees. In functional mode the APB ports count from pclk's own mean
# arrival, so the added latency costs them nothing.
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
