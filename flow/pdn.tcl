# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 PLACES
# The chip feeds each rail at 1/10, 3/10, 5/10, 7/10 and 9/10 of the length,
# so a VDD and VSS strap pair is centred on each tap and the pair pitch
# divides the 2/10 between taps into eight.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_length [expr {double([$die dx]) / $units}]
set core_left [expr {double([$core xMin]) / $units}]

set top_width 2.2
set top_spacing 2.2
set top_pitch [expr {0.2 * $die_length / 8}]
set first_pair [expr {0.1 * $die_length}]
while {$first_pair - $top_pitch > $core_left + $top_pitch / 2} {
  set first_pair [expr {$first_pair - $top_pitch}]
}
# pdngen measures the offset to the first strap's centre from the core edge.
set top_offset [expr {$first_pair - ($top_spacing + $top_width) / 2 - $core_left}]
set top_offset [expr {round($top_offset * 200) / 200.0}]
set top_pitch [expr {round($top_pitch * 200) / 200.0}]

# RAILS AND TOP STRAPS
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The supplies of the two-port SRAMs are upright Metal4 bars (VDD! in the
# periphery, VDDARRAY! over the array, VSS! across both), so Metal5 straps at
# a 15 um pitch cross every bar of each zone. The turned bad-block table has
# its bars lying along the row. TopMetal1 lands on them directly, and the
# short VDD! bars of its periphery are joined by Metal5 straps laid along
# them, because no TopMetal1 strap crosses their full width.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -spacing 1.8 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

define_pdn_grid -name table_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid table_grid -layer Metal5 -width 1.8 -spacing 1.8 -pitch 15.0 -offset 3.0
add_pdn_connect -grid table_grid -layers {Metal4 Metal5}
add_pdn_connect -grid table_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid table_grid -layers {Metal4 TopMetal1}

pdngen

# METAL5 MESH
# pdngen takes the gaps between horizontal straps over horizontal rails for
# unconnected channels and stops (PDN-0179), so the Metal5 straps over the
# core are added on top of the finished grid. The flow's own pdngen call
# builds them.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing_grid -existing
define_pdn_grid -name mesh_grid -voltage_domains CORE
add_pdn_stripe -grid mesh_grid -layer Metal5 -width 1.8 -spacing 1.8 -pitch 50.4 -offset 12.6
add_pdn_connect -grid mesh_grid -layers {Metal5 TopMetal1}
