# Clock skew per domain and shift group, insertion delay and hold-buffer share of a routed
# database, at one corner: openroad -exit flow/clock_report.tcl with MANUS_DB, MANUS_SPEF
# (that corner's parasitics; without it they are estimated from placement), MANUS_CORNER (slow
# or fast) and MANUS_MODE (func or shift) in the environment.

set skew_limit 0.6
set hold_share_limit 8.0
set corner $::env(MANUS_CORNER)
set mode $::env(MANUS_MODE)

# LIBRARIES
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib(slow) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
read_liberty $cell_lib($corner)
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner($corner).lib
}

# DESIGN
read_db $::env(MANUS_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MANUS_PROJECT)/constraints/manus_ra_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(MANUS_SPEF)]} {
  if {![file exists $::env(MANUS_SPEF)]} {
    puts "FAIL  parasitics file $::env(MANUS_SPEF) is missing"
    exit 1
  }
  read_spef $::env(MANUS_SPEF)
  puts "parasitics: $::env(MANUS_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# GROUP OF A REGISTER
# Walks from the clock pin back through the tree's buffers to the first clock gate.
proc clock_gate_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master == "sg13g2_slgcp_1"} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

# ARRIVALS
set failures 0
proc spread {label pins} {
  global skew_limit failures
  if {[llength $pins] == 0} {
    puts [format "FAIL  %-28s no registers found" $label]
    incr failures
    return
  }
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $skew_limit ? "ok  " : "FAIL"}]
  if {$verdict == "FAIL"} {
    incr failures
  }
  puts [format "%s  %-28s %5d registers  skew %.3f ns  insertion %.3f to %.3f ns, mean %.3f ns" \
    $verdict $label [llength $pins] $skew $low $high [expr {$sum / [llength $pins]}]]
}

if {$mode == "func"} {
  spread "clk_core" [all_registers -clock clk_core -clock_pins]
  spread "pclk" [all_registers -clock pclk -clock_pins]
} else {
  # The APB gate shares group 1's phase, so its registers count with that group.
  set members [dict create]
  foreach pin [all_registers -clock test_clk -clock_pins] {
    set gate [clock_gate_of $pin]
    if {[regexp {^u_core_gate(\d)} $gate -> group]} {
      dict lappend members "shift group $group" $pin
    } elseif {[string match "u_apb_gate*" $gate]} {
      dict lappend members "shift group 1" $pin
    } else {
      dict lappend members "ungated test_clk" $pin
    }
  }
  foreach name [lsort [dict keys $members]] {
    spread $name [dict get $members $name]
  }
}

# HOLD BUFFERS
# Repair names its hold cells hold*, and their area is taken against all standard cells.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match "sg13g2_fill*" [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $hold_share_limit ? "ok  " : "FAIL"}]
if {$verdict == "FAIL"} {
  incr failures
}
puts [format "%s  hold buffers                 %5d cells  %.0f um2 of %.0f um2, %.2f%%" \
  $verdict $hold_count $hold_area $cell_area $share]

puts [format "clock report %s %s: %d failed" $mode $corner $failures]
if {$failures > 0} {
  exit 1
}
