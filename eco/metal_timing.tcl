# SETUP
set corner $::env(MANUS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set scale(slow) 1.12
set scale(fast) 0.88
read_liberty $cell_lib($corner)
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner($corner).lib
}
read_db $::env(MANUS_DB)

# EXTRACTION
# The kit's OpenRCX rules and via resistances, with the corner's capacitance scale, as in the
# flow's own ECO.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(MANUS_OUT)/eco_after_$corner.spef
write_spef $::env(MANUS_OUT)/eco_after.spef
set in [open $::env(MANUS_OUT)/eco_after.spef]
set out [open $spef w]
while {[gets $in line] >= 0} {
  if {[string match "\*C_UNIT *" $line]} {
    set line "*C_UNIT $scale($corner) PF"
  }
  puts $out $line
}
close $in
close $out
read_spef $spef

# TIMING
set ::clock_tree_built 1
read_sdc $::env(MANUS_PROJECT)/constraints/manus_ra_$::env(MANUS_MODE).sdc
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 -format end

# PATHS THROUGH THE USED CELLS
set cells [get_cells $::env(MANUS_CELLS)]
set outputs [get_pins -of_objects $cells -filter "direction == output"]
report_checks -path_delay max -through $outputs -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -through $outputs -digits 3

# PATHS INTO USED FLOPS
foreach pin [all_registers -data_pins] {
  set register_data([get_full_name $pin]) 1
}
set data_pins {}
foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
  if {[info exists register_data([get_full_name $pin])]} {
    lappend data_pins $pin
  }
}
if {[llength $data_pins] > 0} {
  report_checks -path_delay max -to $data_pins -format full_clock_expanded -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -to $data_pins -digits 3
}
