# Clock skew per domain and shift group, insertion delay and hold-buffer share of a CTS or
# routed database, at one corner: openroad -exit flow/clock_report.tcl with MANUS_DB, MANUS_SPEF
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
# Walks from a clock pin back through the tree's buffers and any functional gate to the group
# gate, and returns the group gate, the nearest functional gate and how many were passed.
proc gate_walk {iterm} {
  set functional ""
  set passed 0
  for {set level 0} {$level < 80} {incr level} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
      if {[regexp {^(u_core_gate\d|u_apb_gate)\.} [$inst getName] -> gate]} {
        return [list $gate $functional $passed]
      }
      if {$functional == ""} {
        set functional [$inst getName]
      }
      incr passed
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm == "NULL"} {
      break
    }
  }
  return [list "" $functional $passed]
}

# The APB gate shares group 1's phase, so its registers shift with that group.
proc shift_group {tree} {
  if {$tree == "u_apb_gate"} {
    return 1
  }
  return [string index $tree end]
}

set failures 0
proc fail_list {message names} {
  global failures
  if {[llength $names] == 0} {
    return
  }
  puts [format "FAIL  %s: %d, such as %s" $message [llength $names] [join [lrange $names 0 2] ", "]]
  incr failures
}

set tree_of [dict create]
set behind [dict create]
set gated_by [dict create]
set no_tree {}
set twice {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  lassign [gate_walk $iterm] tree functional passed
  if {$tree != ""} {
    dict set tree_of $name $tree
  } elseif {![regexp {^(spare_|u_shift_phase\.)} $name]} {
    # Spare flops have their clock tied low and the phase counter runs on test_clk itself.
    lappend no_tree $name
  }
  if {$functional != ""} {
    dict set gated_by $name $functional
    dict lappend behind $functional $name
  }
  if {$passed > 1} {
    lappend twice $name
  }
}
fail_list "registers with no group gate behind their clock pin" $no_tree
fail_list "registers behind more than one functional gate" $twice

# SCAN CHAINS
# The chain gives a flop's shift group independently of its clock. Buffers, delay cells and
# lockup latches are searched from each flop's output, which also feeds its functional loads.
proc scan_chain {block index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input == "NULL" || $output == "NULL" || [$input getNet] == "NULL" || [$output getNet] == "NULL"} {
    return {}
  }
  set target [[$output getNet] getId]
  set net [$input getNet]
  set flops {}
  set seen [dict create]
  while {$net != "NULL"} {
    set stack [list [list $net 0]]
    set found ""
    while {[llength $stack] > 0 && $found == ""} {
      lassign [lindex $stack end] current depth
      set stack [lrange $stack 0 end-1]
      if {[$current getId] == $target} {
        return $flops
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD"} {
          set found [$iterm getInst]
          break
        }
      }
      if {$found != "" || $depth >= 8} {
        continue
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A D}
          || ![regexp {^sg13g2_(buf|dlygate|dllrq)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
            lappend stack [list [$pin getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    if {$found == "" || [dict exists $seen [$found getName]]} {
      return {}
    }
    dict set seen [$found getName] 1
    lappend flops [$found getName]
    set net [[$found findITerm Q] getNet]
  }
  return {}
}

set block [ord::get_db_block]
set chain_group [dict create]
set broken {}
for {set index 0} {$index < 16} {incr index} {
  set flops [scan_chain $block $index]
  if {[llength $flops] == 0} {
    lappend broken $index
  }
  foreach name $flops {
    dict set chain_group $name [expr {$index / 4}]
  }
}
fail_list "scan chains not traced from scan_in to scan_out" $broken

# FUNCTIONAL GATES
# A clone is named after its gate with a count appended, clock_gate_<n>_<k>.
set functional_gates {}
set spanning {}
set idle {}
set clones 0
set origins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] != "sg13g2_slgcp_1" || [regexp {^(u_core_gate\d|u_apb_gate)\.} $name]} {
    continue
  }
  lappend functional_gates $name
  if {[regexp {^(.*clock_gate_\d+)_\d+$} $name -> origin]} {
    incr clones
  } else {
    set origin $name
  }
  dict set origins $origin 1
  set tree [lindex [gate_walk [$inst findITerm CLK]] 0]
  set groups {}
  if {$tree != ""} {
    lappend groups [shift_group $tree]
  }
  set registers {}
  if {[dict exists $behind $name]} {
    set registers [dict get $behind $name]
  }
  if {[llength $registers] == 0} {
    lappend idle $name
  }
  foreach register $registers {
    if {[dict exists $chain_group $register]} {
      lappend groups [dict get $chain_group $register]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] > 1} {
    lappend spanning "$name (groups [join $groups /])"
  }
}
puts [format "gates  %d functional gates from %d synthesized gates, %d of them clones, %d with no register, %d gated registers" \
  [llength $functional_gates] [dict size $origins] $clones [llength $idle] [dict size $gated_by]]
fail_list "functional gates clocking registers of two shift groups" $spanning

# ARRIVALS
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
  set clock_of_tree [dict create u_core_gate0 clk_core u_core_gate1 clk_core u_core_gate2 clk_core \
    u_core_gate3 clk_core u_apb_gate pclk]
  set clocked [dict create clk_core [all_registers -clock clk_core -clock_pins] pclk [all_registers -clock pclk -clock_pins]]
  spread "clk_core" [dict get $clocked clk_core]
  spread "pclk" [dict get $clocked pclk]
} else {
  set clock_of_tree [dict create u_core_gate0 test_clk u_core_gate1 test_clk u_core_gate2 test_clk \
    u_core_gate3 test_clk u_apb_gate test_clk]
  set clocked [dict create test_clk [all_registers -clock test_clk -clock_pins]]
  set members [dict create]
  foreach pin [dict get $clocked test_clk] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $tree_of $name]} {
      dict lappend members "shift group [shift_group [dict get $tree_of $name]]" $pin
    } else {
      dict lappend members "ungated test_clk" $pin
    }
  }
  foreach name [lsort [dict keys $members]] {
    spread $name [dict get $members $name]
  }
}

# GATED AND FREE LATENCY
# A gated register sees one gate stage more than a free one, so the two means are compared
# within each group gate's tree. A register of a tree that the mode's clock does not reach is
# left untimed, as behind a gate whose enable the timer takes as constant.
set latency [dict create]
set timed [dict create]
foreach clock [dict keys $clocked] {
  foreach pin [dict get $clocked $clock] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $tree_of $name]} {
      continue
    }
    set tree [dict get $tree_of $name]
    if {[dict get $clock_of_tree $tree] != $clock} {
      continue
    }
    set kind [expr {[dict exists $gated_by $name] ? "gated" : "free"}]
    dict lappend latency $tree $kind [get_property $pin arrival_max_rise]
    dict set timed $name 1
  }
}
set untimed {}
dict for {name tree} $tree_of {
  if {![dict exists $timed $name]} {
    lappend untimed "$name ([dict get $clock_of_tree $tree])"
  }
}
fail_list "registers under a group gate that their clock does not reach" $untimed
foreach tree {u_core_gate0 u_core_gate1 u_core_gate2 u_core_gate3 u_apb_gate} {
  set arrivals(gated) {}
  set arrivals(free) {}
  if {[dict exists $latency $tree]} {
    foreach {kind arrival} [dict get $latency $tree] {
      lappend arrivals($kind) $arrival
    }
  }
  set line [format "latency  %-13s" $tree]
  foreach kind {gated free} {
    set count [llength $arrivals($kind)]
    set mean($kind) [expr {$count ? [tcl::mathop::+ {*}$arrivals($kind)] / $count : ""}]
    append line [format "  %s %5d, mean %s" $kind $count \
      [expr {$count ? [format "%.3f ns" $mean($kind)] : "-"}]]
  }
  if {$mean(gated) != "" && $mean(free) != ""} {
    append line [format "  gated less free %.3f ns" [expr {$mean(gated) - $mean(free)}]]
  }
  puts $line
}

# GATE ENABLES
# Setup and hold of every gate's enable against its own clock pin, which sees the clock ahead
# of the registers it serves. An enable that the mode's case analysis holds constant has no
# check, such as the group gates' in func.
set gate_pins {}
set constant 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } else {
    lappend gate_pins $pin
  }
}
set unchecked {}
foreach kind {max min} {
  set worst($kind) 1e9
  set worst_pin($kind) ""
}
foreach pin $gate_pins {
  foreach kind {max min} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend unchecked "[get_full_name $pin] ($kind)"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $worst($kind)} {
      set worst($kind) $slack
      set worst_pin($kind) [get_full_name $pin]
    }
  }
}
fail_list "gate enables with no setup or hold check" $unchecked
if {[llength $gate_pins] == 0} {
  puts "FAIL  gate enables: no sg13g2_slgcp_1 found"
  incr failures
} else {
  foreach {kind label} {max setup min hold} {
    if {$worst_pin($kind) == ""} {
      continue
    }
    set verdict [expr {$worst($kind) >= 0 ? "ok  " : "FAIL"}]
    if {$verdict == "FAIL"} {
      incr failures
    }
    puts [format "%s  gating %-5s %5d enables  worst %.3f ns at %s, %d held constant" \
      $verdict $label [llength $gate_pins] $worst($kind) $worst_pin($kind) $constant]
  }
}

# HOLD BUFFERS
# Repair names its hold cells hold*, and their area is taken against all standard cells.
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
