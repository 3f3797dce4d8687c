# Hand-off views of the routed block: LEF abstract, and a Liberty timing model of one corner
# per session, since a session with several corners gives every view the slow clock-to-output.

set corner $::env(MANUS_CORNER)
set views $::env(MANUS_VIEWS)

# LIBRARIES
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib(slow) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
read_liberty $cell_lib($corner)
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner($corner).lib
}

# DESIGN
read_db $::env(MANUS_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MANUS_PROJECT)/constraints/manus_ra_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MANUS_SPEF)

# VIEWS
# The model would count the ports' driving cells into its arcs, so the inputs switch ideally.
set_input_transition 0 [all_inputs]
write_timing_model -library_name manus_ra_$corner $views/manus_ra_$corner.lib
if {$corner == "typ"} {
  write_abstract_lef $views/manus_ra.lef
}
