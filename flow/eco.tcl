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
# macro pin near its limit gets a buffer of its own beside the pin. The full reroute below moves
# these figures: between the routed database and the ECO's route in clean-03, an unbuffered SRAM
# input's slew grew by up to 1.56 times and an output's load by up to 1.69 times, which took
# u_spare_sol B_WEN from 0.443 to 0.596 ns (limit 0.595) and u_count_p3 A_DOUT[29] from 40.9 to
# 65.9 fF (limit 64). A pin is therefore buffered from 55% of its limit (0.33 ns, 35.2 fF), with
# room for 1.8 times the growth.
set units [$block getDbUnitsPerMicron]

# Every pin is judged before any buffer goes in, because a net that has lost a load to a buffer
# reads without its wires, and route-08 left three pins of a shared mask net over the limit.
proc sram_pins_over {slew_bound load_bound} {
  set over_slew {}
  set over_load {}
  foreach inst [$::block getInsts] {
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
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
      if {[$iterm isInputSignal]} {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $slew_bound} {
          lappend over_slew [list $pin $location]
        }
      } elseif {[$iterm isOutputSignal]} {
        set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
        if {$load > $load_bound} {
          lappend over_load [list [get_nets -of_objects $pin] $location $pin]
        }
      }
    }
  }
  return [list $over_slew $over_load]
}

set ::pin_buffers 0
set ::buffered_pins {}
proc buffer_sram_pins {over} {
  lassign $over over_slew over_load
  foreach entry $over_slew {
    lassign $entry pin location
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location -buffer_name sram_pin_buffer_$::pin_buffers
    lappend ::buffered_pins [list [get_full_name $pin] $location]
    incr ::pin_buffers
  }
  foreach entry $over_load {
    lassign $entry net location pin
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name sram_pin_buffer_$::pin_buffers
    lappend ::buffered_pins [list [get_full_name $pin] $location]
    incr ::pin_buffers
  }
  return [expr {[llength $over_slew] + [llength $over_load]}]
}

# Each macro's halo is a hard placement blockage of 40 um, and the channel between u_count_p3
# and u_badblock is blocked over 230 um, so the placer legalizes a pin buffer at least 40 um from
# its pin, and up to 210 um for the pins in that channel. In clean-03 the load of u_count_p3
# A_DOUT[29] read 74.6 fF behind its buffer, 207 um away. A buffer that lands more than 60 um from
# its pin is moved to free sites of a row within 6 to 20 um of the pin, inside the blockage, and
# fixed there; the blockage is cut around it, so that the placer counts it as placed in a row.
source $::env(MANUS_FLOW_DIR)/blockages.tcl
source $::env(MANUS_FLOW_DIR)/macro_diodes.tcl
set ::pinned_boxes {}
set ::hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set b [$blockage getBBox]
    lappend ::hard_blockages [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
# A box is inside when the hard blockages together cover it, since two halos can meet at a slot.
proc inside_blockage {box} {
  set rects [list $box]
  foreach b $::hard_blockages {
    set next {}
    foreach r $rects {
      lappend next {*}[subtract_box $r $b]
    }
    set rects $next
    if {[llength $rects] == 0} {
      return 1
    }
  }
  return 0
}
proc pin_buffers_to_pins {} {
  set cut {}
  set moved 0
  set far 0
  # Pin diodes stand in the halo too. A slot keeps a cell width from them in its own row and in
  # the rows above and below, against the N-well spacing.
  set diodes {}
  foreach inst [$::block getInsts] {
    if {[odb::dbStringProperty_find $inst $::macro_diode_property] ne "NULL"} {
      set b [$inst getBBox]
      lappend diodes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  foreach entry $::buffered_pins {
    lassign $entry name location
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[string match sram_pin_buffer_* [[$other getInst] getName]]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "" || [$buffer getPlacementStatus] eq "FIRM"} {
      continue
    }
    set px [expr {round([lindex $location 0] * $::units)}]
    set py [expr {round([lindex $location 1] * $::units)}]
    set box [$buffer getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $px) + abs($cy - $py) <= 60 * $::units} {
      continue
    }
    incr far
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set rows {}
    foreach row [$::block getRows] {
      set r [$row getBBox]
      set distance [expr {abs(([$r yMin] + [$r yMax]) / 2 - $py)}]
      # The row need only reach the pin: a slot may stand to either side of it. u_count_p3's
      # B_DOUT[31] sits 2 um inside the core's east edge, and in clean-13 its buffer stayed where
      # the placer had put it, 364 um away, with 66.9 fF on the pin against 64 fF.
      if {[$r xMin] <= $px && [$r xMax] >= $px && $distance >= 6 * $::units && $distance <= 20 * $::units} {
        lappend rows [list $distance $row]
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $rows] {
      set row [lindex $candidate 1]
      set r [$row getBBox]
      # Slots are two cell widths apart from the row's start, so two moved buffers in a row stand
      # at least a cell width apart, and in neighbouring rows they share a whole edge or stand a
      # cell width apart: one site between them broke NW.b (0.62 um) in the trial of 1624ec4. A slot also
      # keeps a cell width from the edge of the blockage, beyond which fill stands.
      set pitch [expr {2 * $width}]
      set x0 [expr {[$r xMin] + (($px - [$r xMin]) / $pitch) * $pitch}]
      foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set x [expr {$x0 + $k * $pitch}]
        if {$x < [$r xMin] || $x + $width > [$r xMax]} {
          continue
        }
        set cell [list $x [$r yMin] [expr {$x + $width}] [expr {[$r yMin] + $height}]]
        set margin [list [expr {$x - $width}] [$r yMin] [expr {$x + 2 * $width}] [expr {[$r yMin] + $height}]]
        set around [list [lindex $margin 0] [expr {[$r yMin] - $height}] [lindex $margin 2] [expr {[$r yMin] + 2 * $height}]]
        if {[overlaps $cell $::pinned_boxes] || ![inside_blockage $margin] || [overlaps $around $diodes]} {
          continue
        }
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x [$r yMin]
        $buffer setPlacementStatus FIRM
        lappend ::pinned_boxes $cell
        lappend cut $cell
        set placed 1
        incr moved
        break
      }
      if {$placed} {
        break
      }
    }
  }
  cut_blockages $cut
  puts "ECO: $far SRAM pin buffers more than 60 um from their pins, $moved moved beside them"
}

buffer_sram_pins [sram_pins_over 0.33 35.2e-15]
puts "ECO: $::pin_buffers SRAM pin buffers"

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

# EARLY CLOCK BRANCHES
# In run clean-12 nine registers behind clock_gate_184, a functional gate 600 um from the leaf
# buffer that clocks it, arrived 0.15 ns ahead of every other clk_core register, at 2.905 ns
# against a latest of 3.538 ns on the routed extraction that this stage reads, and the domain
# read 0.632 ns of skew after the reroute against the 0.6 ns limit; without them the spread was
# 0.480 ns. The tree builder does not see them as early. A branch is the registers behind one
# functional gate, or behind one leaf buffer that drives registers only. Every branch whose
# earliest register is more than 0.5 ns ahead of the latest register gets buffers ahead of its
# gate's or leaf's input until its earliest register is within 0.45 ns of the latest, as long as
# its latest register stays 0.05 ns ahead of the latest. Each buffer's delay is read from the
# timer on its own arc, since the input wire keeps its length but loses its extracted parasitics
# when the buffer splits the net. Arrivals are those of the functional mode at the slow corner.
proc clock_branch {iterm} {
  set leaf ""
  for {set level 0} {$level < 80} {incr level} {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {$master == "sg13g2_slgcp_1"} {
      if {[regexp {^(u_core_gate\d|u_apb_gate)\.} [$inst getName]]} {
        return $leaf
      }
      return [list [$inst getName] CLK]
    }
    if {$level == 0} {
      # A leaf buffer counts as a branch only if every load on its net is a register clock pin.
      set leaf [list [$inst getName] A]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(slgcp|buf|dlygate|inv)} [[[$load getInst] getMaster] getName]]} {
          set leaf ""
        }
      }
    }
    set iterm [$inst findITerm A]
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

proc clock_spread {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  return [list $low $high]
}

set ::branch_buffers 0
proc delay_early_branches {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set clock_pins [all_registers -clock clk_core -clock_pins]
  set latest -1e9
  foreach pin $clock_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set members [dict create]
  set early [dict create]
  foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set branch [clock_branch $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$branch != ""} {
      dict lappend members $branch $pin
    }
    if {$latest - $arrival > 0.5} {
      dict set early [get_full_name $pin] $branch
    }
  }
  set inserted 0
  set left {}
  foreach branch [lsort -unique [dict values $early]] {
    if {$branch == ""} {
      continue
    }
    lassign $branch name input
    set pins [dict get $members $branch]
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    set need [expr {$latest - 0.45 - $low}]
    set room [expr {$latest - 0.05 - $high}]
    set input_pin [get_pins $name/$input]
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    set location [list [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
    set added 0.0
    set count 0
    while {$added < $need && $count < 4} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $input_pin -location $location \
        -buffer_name branch_delay_$::branch_buffers
      # The buffer is the new driver of the branch's input.
      set driver [[[[sta::sta_to_db_inst [get_cells $name]] findITerm $input] getNet] getFirstOutput]
      set buffer [[$driver getInst] getName]
      if {[[[$driver getInst] getMaster] getName] != "sg13g2_buf_1"} {
        error "ECO: the input of branch $name is driven by $buffer, not by the buffer just inserted"
      }
      set delay [get_property [get_timing_edges -from [get_pins $buffer/A] -to [get_pins $buffer/X]] delay_max_rise]
      incr ::branch_buffers
      incr count
      set added [expr {$added + $delay}]
      if {$added > $room} {
        break
      }
    }
    incr inserted $count
    puts [format "ECO: branch %s, %d registers at %.3f to %.3f ns against %.3f ns: %d buffers, %.3f ns added" \
      $name [llength $pins] $low $high $latest $count $added]
  }
  foreach pin [dict keys $early] {
    if {[dict get $early $pin] == ""} {
      lappend left $pin
    }
  }
  if {[llength $left] > 0} {
    puts "ECO: [llength $left] early registers on no branch that can be delayed alone, such as [lindex $left 0]"
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  return $inserted
}

lassign [clock_spread] low high
puts [format "ECO: clk_core arrivals %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
delay_early_branches
lassign [clock_spread] low high
puts [format "ECO: clk_core arrivals %.3f to %.3f ns, spread %.3f ns after %d branch buffers" $low $high [expr {$high - $low}] $::branch_buffers]

# SHIFT GROUP 1
# The APB gate shifts in group 1's phase, so in shift its registers count with those of
# u_core_gate1, but its tree hangs from the APB clock mux, whose root the tree builder sizes for
# pclk. In run clean-16 the APB registers arrived at 3.983 to 4.090 ns in shift and those of
# u_core_gate1 at 3.442 to 3.845 ns, and the clock report read 0.647 ns of skew in group 1
# against 0.6 ns. The test input of the earlier side's clock mux gets buffers until group 1
# spreads at most 0.45 ns, as long as that side's latest register stays within 0.05 ns of the
# other's. That input carries test_clk alone, so functional timing does not change, and the
# other shift groups on the same mux move as one. Arrivals are those of test_clk with test_mode
# held at 1 at the slow corner, which match the shift constraints.
proc group_gate {iterm} {
  for {set level 0} {$level < 80} {incr level} {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
      if {[regexp {^(u_core_gate\d|u_apb_gate)\.} [$inst getName] -> gate]} {
        return $gate
      }
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

proc shift_group1 {} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set bounds [dict create u_core_gate1 {1e9 -1e9} u_apb_gate {1e9 -1e9}]
  foreach pin [all_registers -clock test_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set gate [group_gate $iterm]
    if {![dict exists $bounds $gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lassign [dict get $bounds $gate] low high
    dict set bounds $gate [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  return [concat [dict get $bounds u_core_gate1] [dict get $bounds u_apb_gate]]
}

set ::shift_buffers 0
proc balance_shift_group1 {} {
  lassign [shift_group1] core_low core_high apb_low apb_high
  set spread [expr {max($core_high, $apb_high) - min($core_low, $apb_low)}]
  puts [format "ECO: shift group 1, u_core_gate1 at %.3f to %.3f ns, u_apb_gate at %.3f to %.3f ns, spread %.3f ns" \
    $core_low $core_high $apb_low $apb_high $spread]
  if {$spread <= 0.5} {
    return 0
  }
  if {$apb_high > $core_high} {
    set mux u_core_clock_mux.u_mux
    set need [expr {$apb_high - 0.45 - $core_low}]
    set room [expr {$apb_high + 0.05 - $core_high}]
  } else {
    set mux u_apb_clock_mux.u_mux
    set need [expr {$core_high - 0.45 - $apb_low}]
    set room [expr {$core_high + 0.05 - $apb_high}]
  }
  set box [[sta::sta_to_db_inst [get_cells $mux]] getBBox]
  set location [list [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
  set added 0.0
  set count 0
  while {$added < $need && $count < 4} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $mux/A1] -location $location \
      -buffer_name shift_delay_$::shift_buffers
    set driver [[[[sta::sta_to_db_inst [get_cells $mux]] findITerm A1] getNet] getFirstOutput]
    set buffer [[$driver getInst] getName]
    if {[[[$driver getInst] getMaster] getName] != "sg13g2_buf_1"} {
      error "ECO: $mux/A1 is driven by $buffer, not by the buffer just inserted"
    }
    set delay [get_property [get_timing_edges -from [get_pins $buffer/A] -to [get_pins $buffer/X]] delay_max_rise]
    incr ::shift_buffers
    incr count
    set added [expr {$added + $delay}]
    if {$added > $room} {
      break
    }
  }
  lassign [shift_group1] core_low core_high apb_low apb_high
  puts [format "ECO: %s/A1 delayed by %d buffers, %.3f ns; shift group 1 spread %.3f ns" $mux $count $added \
    [expr {max($core_high, $apb_high) - min($core_low, $apb_low)}]]
  return $count
}

balance_shift_group1

# Setup is repaired to 0.4 ns, because the full reroute below can move a path by that much. In
# route-07 a 614 um Metal5 wire to an SRAM enable came to lie beside a supply strap, its load
# rose from 0.092 to 0.168 pF and the path from +0.107 to -0.210 ns. Nine endpoints lay under
# 0.35 ns before that ECO.
repair_timing -setup -setup_margin 0.4 -sequence sizeup,swap -verbose
repair_timing -setup -setup_margin 0.4 -sequence sizeup,swap,buffer -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# LEGALIZE
# Only new and resized cells may move, so every other cell is locked around the placer.
proc legalize_changed {} {
  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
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
}

# ANTENNA RATIOS NEAR THE LIMIT
# check_antennas allows a routed ratio up to 200, and the kit's deck on the GDS (make antenna-gds)
# reads some gates about 1% higher than the router does: one scan data input that the router
# read at 198.5 on Metal4 read 200.9 there. After detailed routing, every cell input whose summed
# ratio, without a diode or driver joined, is at 80% of its limit or more gets a diode beside its
# cell, the margin that the global router's repair keeps; a macro input has its own diode already.
# The report is read whole, and a line that it cannot read stops the stage.
proc antenna_near_pins {share} {
  set report $::env(MANUS_ECO_OUT)/eco_antennas_verbose.log
  check_antennas -verbose -report_file $report
  set in [open $report]
  set worst [dict create]
  set pin ""
  set cumulative ""
  set layer ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Pin:\s+(\S+)\s+\(\S+\)$} $line -> name]} {
      set pin $name
      set cumulative ""
    } elseif {[regexp {^Layer:\s+(\S+)$} $line -> name]} {
      set layer $name
      set cumulative ""
    } elseif {[regexp {^Cumulative area ratio:\s+([-\d.]+)$} $line -> value]} {
      set cumulative $value
    } elseif {[regexp {^Required ratio:\s+([-\d.]+) \(Cumulative area\)$} $line -> required]} {
      if {$cumulative eq "" || $pin eq ""} {
        close $in
        error "antenna report: a cumulative limit without its ratio in $report"
      }
      if {$required > 0 && $cumulative >= $share * $required} {
        if {![dict exists $worst $pin] || [lindex [dict get $worst $pin] 0] < $cumulative} {
          dict set worst $pin [list $cumulative $layer]
        }
      }
    } elseif {$line ne "" && ![regexp {^(Net: \S+|Partial area ratio:\s+[-\d.]+|Cumulative area ratio:\s+[-\d.]+|Required ratio:\s+[-\d.]+ \((Gate area|Side area|Cumulative side area)\))$} $line]} {
      close $in
      error "antenna report: unread line '$line' in $report"
    }
  }
  close $in
  set pins {}
  dict for {name entry} $worst {
    lappend pins [list $name {*}$entry]
  }
  return $pins
}

# One diode beside the cell of each named input, legalized with every other cell locked. Returns
# the nets whose pins changed.
set ::near_diodes 0
proc near_limit_diodes {near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  set nets {}
  foreach entry $near {
    lassign $entry name ratio layer
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names $name, which the database does not hold"
    }
    if {[[$inst getMaster] isBlock]} {
      puts [format "ECO: %s %.1f on %s, a macro input with its own diode" $name $ratio $layer]
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $master near_diode_$::near_diodes]
    incr ::near_diodes
    [$diode findITerm A] connect $net
    set box [$inst getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    lappend nets $net
    puts [format "ECO: %s %.1f on %s, diode %s" $name $ratio $layer [$diode getName]]
  }
  if {[llength $diodes] > 0} {
    set moving [dict create]
    foreach diode $diodes {
      dict set moving $diode 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
  }
  return [lsort -unique $nets]
}

# REROUTE
# The detailed router stops on some jogs of the routed wires that it reads back (DRT-1010), so
# every signal wire is removed and all nets are routed again, globally and in detail. Cells that
# are new, resized or moved are counted for the log.
proc route_all {} {
  set touched 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr touched
    }
  }
  foreach net [$::block getNets] {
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
  # Inputs near the limit on the detailed routes get diodes beside their cells, and their nets
  # are routed again (near_limit_diodes below).
  set near [antenna_near_pins 0.8]
  if {[llength $near] > 0} {
    global_route -start_incremental
    set nets [near_limit_diodes $near]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(MANUS_ECO_OUT)/eco_congestion_near.rpt
    detailed_route {*}$route_args
    set left [antenna_near_pins 0.8]
    puts "ECO: [llength $left] inputs at 80% of the antenna limit or more after their diodes"
    foreach entry $left {
      puts [format "ECO:   %s %.1f on %s" {*}$entry]
    }
  }
  if {[check_antennas -report_file $::env(MANUS_ECO_OUT)/eco_antennas.log]} {
    error "antenna violations remain after $rounds rounds of repair"
  }
  # FILL
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

legalize_changed
pin_buffers_to_pins
macro_diodes
route_all
write_db $::env(MANUS_ECO_OUT)/6_1_fill.odb
extract_routed eco_after

# SLEW AND LOAD AFTER ROUTING
# repair_design judges nets without their extracted wires (EST-0027), and in run clean-12 the
# last reroute left one net, a sg13g2_nor4_1 driving 900 um, at 2.522 ns of slew against the
# 2.507 ns limit. Each pin over its slew or load limit on the extraction gets its net's driver
# sized up to the next drive strength, or, where there is none, a sg13g2_buf_4 beside the driver
# for the whole net. Every line of the report that names a violation must be read.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "ECO: unread line of the slew and load report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

set ::electrical_buffers 0
proc repair_electrical {pins} {
  set drivers {}
  foreach name $pins {
    if {[llength [get_ports -quiet $name]] > 0} {
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_ports $name]]]]
    } else {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      puts "ECO: $name has no driver to repair"
      continue
    }
    lappend drivers [[$driver getInst] getName]
  }
  foreach name [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      puts "ECO: $name ($master) is a macro, left to the SRAM pin check"
      continue
    }
    set stronger ""
    if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> function drive]} {
      foreach size {2 4 8 16} {
        if {$size > $drive && [llength [get_lib_cells -quiet */${function}_$size]] > 0} {
          set stronger ${function}_$size
          break
        }
      }
    }
    if {$stronger != ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
      puts "ECO: $name sized from $master to $stronger"
    } else {
      set out [$inst getFirstOutput]
      set box [$inst getBBox]
      set location [list [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$out getNet] getName]] -location $location \
        -buffer_name electrical_buffer_$::electrical_buffers
      incr ::electrical_buffers
      puts "ECO: $name ($master) has a buffer for its net"
    }
  }
}

# SRAM PINS, SETUP, SLEW, LOAD AND CLOCK SPREAD AFTER ROUTING
# Any SRAM pin over 95% of its limit (0.566 ns, 60.8 fF) on the extracted route is buffered, and
# the design is routed again, at most three times. The stage fails if a pin is still over the
# bound. A setup miss on the new extraction is repaired in the same rounds, since the full
# reroute can move a long path by more than the 0.4 ns margin: in run clean-09 the
# freeze_group[2] chain went from +0.405 to -0.362 ns. So are slew and load violations, and
# clk_core branches that the reroute has left more than 0.5 ns ahead of the latest register.
# Setup, slew, load and skew left after the last round are for sign-off and the clock report to
# judge.
for {set round 1} {1} {incr round} {
  set over [sram_pins_over 0.566 60.8e-15]
  set count [expr {[llength [lindex $over 0]] + [llength [lindex $over 1]]}]
  puts "ECO: $count SRAM pins over 95% of their limits after routing round $round"
  foreach entry [lindex $over 0] {
    puts "ECO:   slew [get_full_name [lindex $entry 0]]"
  }
  foreach entry [lindex $over 1] {
    puts "ECO:   load [get_full_name [lindex $entry 2]]"
  }
  set setup [sta::worst_slack -max]
  puts [format "ECO: worst setup %.3f ns after routing round %d" $setup $round]
  set electrical [electrical_violators]
  puts "ECO: [llength $electrical] pins over their slew or load limits after routing round $round"
  lassign [clock_spread] low high
  set spread [expr {$high - $low}]
  puts [format "ECO: clk_core arrivals %.3f to %.3f ns, spread %.3f ns after routing round %d" $low $high $spread $round]
  lassign [shift_group1] core_low core_high apb_low apb_high
  set shift_spread [expr {max($core_high, $apb_high) - min($core_low, $apb_low)}]
  puts [format "ECO: shift group 1 spread %.3f ns after routing round %d" $shift_spread $round]
  if {$count == 0 && $setup >= 0 && [llength $electrical] == 0 && $spread <= 0.55 && $shift_spread <= 0.55} {
    break
  }
  if {$round > 3} {
    if {$count > 0} {
      error "SRAM pins over 95% of their limits after three more rounds of routing"
    }
    break
  }
  remove_fillers
  if {$count > 0} {
    buffer_sram_pins $over
  }
  if {[llength $electrical] > 0} {
    repair_electrical $electrical
  }
  if {$spread > 0.55 && [delay_early_branches] > 0} {
    repair_timing -hold -hold_margin 0.05 -verbose
  }
  if {$shift_spread > 0.55 && [balance_shift_group1] > 0} {
    repair_timing -hold -hold_margin 0.05 -verbose
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0.4 -sequence sizeup,swap -verbose
  }
  legalize_changed
  pin_buffers_to_pins
  macro_diodes
  route_all
  write_db $::env(MANUS_ECO_OUT)/6_1_fill.odb
  extract_routed eco_after
}

# RESULT
puts "after the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
