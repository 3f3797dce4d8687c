# LIBRARIES
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $pdk/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $pdk/libs.ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

# DATABASE AND CONSTRAINTS
read_db $::env(MANUS_ECO_IN)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MANUS_FLOW_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source $::env(MANUS_FLOW_DIR)/layer_rc.tcl

# EXTRACTION
# The routed wires are extracted with the kit's OpenRCX rules and via resistances, and the slow
# and fast corners read them with 12% more and less capacitance, as sign-off does. The repair
# only resizes cells on the extracted wires, so their parasitics stay valid, except for the few
# buffers that mend SRAM pin loads and slews.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_routed {name} {
  extract_parasitics -ext_model_file $::rc_rules
  set spef $::env(MANUS_ECO_OUT)/$name.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $spef]
    set out [open $::env(MANUS_ECO_OUT)/${name}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match "\*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $::env(MANUS_ECO_OUT)/${name}_$corner.spef
  }
}

extract_routed eco_before
puts "before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE THE ECO
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
set_thread_count $::env(NUM_CORES)
remove_fillers
source $::env(MANUS_FLOW_DIR)/fastroute.tcl
source $::env(MANUS_FLOW_DIR)/pre_global_route.tcl
repair_design -cap_margin 10 -slew_margin 10

# SRAM PINS
# repair_design judges a net that it buffers without its wires, and the first ECO of route-06
# left three SRAM inputs over their slew limit and one SRAM output over its load limit. Each
# macro pin within 20% of its limit gets a buffer of its own beside the pin. With 10%, the full
# reroute below took three count-macro inputs from 0.538 to 0.636 ns against 0.596 (route-07).
set units [$block getDbUnitsPerMicron]

# Every pin is judged before any buffer goes in, because a net that has lost a load to a buffer
# reads without its wires, and route-08 left three pins of a shared mask net over the limit.
set over_slew {}
set over_load {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    if {[$iterm isInputSignal]} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > 0.477} {
        lappend over_slew [list $pin $location]
      }
    } elseif {[$iterm isOutputSignal]} {
      set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
      if {$load > 51.2e-15} {
        lappend over_load [list [get_nets -of_objects $pin] $location]
      }
    }
  }
}
set pin_buffers 0
foreach entry $over_slew {
  lassign $entry pin location
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location -buffer_name sram_pin_buffer_$pin_buffers
  incr pin_buffers
}
foreach entry $over_load {
  lassign $entry net location
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name sram_pin_buffer_$pin_buffers
  incr pin_buffers
}
puts "ECO: $pin_buffers SRAM pin buffers"

# SRAM CLOCKS
# The SRAM clock pins sit at the early end of clk_core's spread (0.601 ns in route-06 against
# 0.6 ns), so each one more than 0.5 ns ahead of the latest register gets a buffer in front of
# it. Arrivals are taken in functional mode, so that no test_clk edge counts.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set clock_pins [all_registers -clock clk_core -clock_pins]
set latest 0.0
foreach pin $clock_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set clock_buffers 0
foreach pin $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] || $latest - [get_property $pin arrival_max_rise] <= 0.5} {
    continue
  }
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -location $location -buffer_name sram_clock_delay_$clock_buffers
  incr clock_buffers
}
puts [format "ECO: %d SRAM clock pins delayed, latest register at %.3f ns" $clock_buffers $latest]
unset_case_analysis [get_ports {test_mode scan_en}]

# Setup is repaired to 0.4 ns, because the full reroute below can move a path by that much. In
# route-07 a 614 um Metal5 wire to an SRAM enable came to lie beside a supply strap, its load
# rose from 0.092 to 0.168 pF and the path from +0.107 to -0.210 ns. Nine endpoints lay under
# 0.35 ns before that ECO.
repair_timing -setup -setup_margin 0.4 -sequence sizeup,swap -verbose
repair_timing -setup -setup_margin 0.4 -sequence sizeup,swap,buffer -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# LEGALIZE
# Only new and resized cells may move, so every other cell is locked around the placer.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The detailed router stops on some jogs of the routed wires that it reads back (DRT-1010), so
# every signal wire is removed and all nets are routed again, globally and in detail. Cells that
# are new, resized or moved are counted for the log.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $touched new, resized or moved cells; every net routed again"
global_route -congestion_report_file $::env(MANUS_ECO_OUT)/eco_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
set route_args [list -or_seed 42 -output_drc $::env(MANUS_ECO_OUT)/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
# Rerouted long nets can break the rule again, so diodes and routing are repeated up to three
# times. Route-08 ended one round short with one net at a ratio of 452.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas -report_file $::env(MANUS_ECO_OUT)/eco_antennas.log]} {
  error "antenna violations remain after $rounds rounds of repair"
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(MANUS_ECO_OUT)/6_1_fill.odb

# RESULT
extract_routed eco_after
puts "after the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
