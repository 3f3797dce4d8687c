# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name test_clk -period 10.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_clk reaches the core and APB trees through the clock muxes, which pass
# one clock at a time, and the shift-phase enables of the group gates are
# constant outside shift. test_mode is left free here so that one run times
# and repairs functional and shift paths alike.
set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {clk_core pclk}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# RECORD INTERFACE
set core_arrival [at_mean_arrival clk_core]
set record_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_arrival -max 3.3 $record_inputs
set_input_delay {*}$core_arrival -min 0.0 $record_inputs
set_output_delay {*}$core_arrival -max 3.3 [get_ports rec_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports rec_ready]

# RESULT INTERFACE
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_arrival -max 3.8 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 3.8 $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# APB
set apb_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 10.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 10.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# TEST PORTS
set test_arrival [at_mean_arrival test_clk]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$test_arrival -max 4.0 $test_inputs
set_input_delay {*}$test_arrival -min 0.0 $test_inputs
set_output_delay {*}$test_arrival -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_arrival -min 0.0 [get_ports {scan_out[*]}]

# In shift and capture the tester drives the functional ports on test_clk, so
# their hold is repaired against it as well.
set functional_inputs [get_ports {rec_valid rec_data[*] res_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$test_arrival -max 4.0 -add_delay $functional_inputs
set_input_delay {*}$test_arrival -min 0.0 -add_delay $functional_inputs

# RESETS
# Both resets assert asynchronously and release through two-flop
# synchronizers, so removal is not checked. The bound keeps the reset tree
# within one core clock period.
set_input_delay {*}$core_arrival 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_arrival 0.0 [get_ports presetn]
set reset_ports [get_ports {rst_core_n presetn}]
set_max_delay -ignore_clock_latency 8.333 -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# pclk and clk_core are asynchronous. Configuration, readback and status
# cross by four-phase handshakes through two-flop synchronizers, with data
# held stable in the sending domain, so the crossings are bounded to one core
# clock period and hold is not checked.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# The readback address and counter select are loaded with rb_req and held
# until it falls. The core acts on them no sooner than two core cycles after
# the request, behind its two-flop synchronizer, so they are bounded to two
# core periods less a margin for the synchronizer to settle. Scan replacement
# recreates the registers at the floorplan, so the bound is set once the tree
# is built, when this file is read again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_delay -ignore_clock_latency 16.0 -from [get_cells {u_apb.rb_word_hold* u_apb.rb_counter_select*}] -to [get_clocks clk_core]
}
