# CLOCKS
create_clock -name test_clk -period 10.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# MODE
# Capture mode: the clock muxes pass test_clk to both trees, the
# synchronizers are bypassed and every shift-group gate is enabled.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the functional clocks low in test modes.
set_case_analysis 0 [get_ports {clk_core pclk}]
# Scan enable is low, so the flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]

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

# SCAN PORTS
set test_arrival [at_mean_arrival test_clk]
set_input_delay {*}$test_arrival -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_arrival -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_arrival -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and strobes every port on test_clk, so the functional
# interfaces take the scan ports' budget.
set functional_inputs [get_ports {rec_valid rec_data[*] res_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {rec_ready res_valid res_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$test_arrival -max 4.0 $functional_inputs
set_input_delay {*}$test_arrival -min 0.0 $functional_inputs
set_output_delay {*}$test_arrival -max 4.0 $functional_outputs
set_output_delay {*}$test_arrival -min 0.0 $functional_outputs

# RESETS
# The resets reach every flop's clear through the synchronizer bypass and
# are held inactive by the tester around each test_clk edge, so removal is
# not checked. The bound keeps the reset tree within one test_clk period.
set reset_ports [get_ports {rst_core_n presetn}]
set_input_delay {*}$test_arrival 0.0 $reset_ports
set_max_delay -ignore_clock_latency 10.0 -from $reset_ports
set_false_path -hold -from $reset_ports
