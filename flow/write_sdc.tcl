# The mode SDCs set port delays against the mean clock arrival at the block's registers, through
# a helper of the sign-off tool. The hand-off copy of each mode is written with those arrivals
# resolved to numbers, once per corner, so that it reads without the helper.

set corner $::env(MANUS_CORNER)
set mode $::env(MANUS_MODE)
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
# The parasitics come before the SDC, because the mean arrival is taken when the SDC is read.
read_db $::env(MANUS_DB)
set ::clock_tree_built 1
read_spef $views/manus_ra_$corner.spef
read_sdc $::env(MANUS_PROJECT)/constraints/manus_ra_$mode.sdc
write_sdc -digits 4 $views/manus_ra_${mode}_$corner.sdc
puts "SDC: $views/manus_ra_${mode}_$corner.sdc"
