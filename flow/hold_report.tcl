# Hold slack by path class and the worst hold endpoints of a routed database, at one corner and
# mode: openroad -exit -no_init flow/hold_report.tcl with MANUS_PROJECT, MANUS_DB, MANUS_SPEF
# (that corner's parasitics; without it they are estimated from placement), MANUS_CORNER (slow
# or fast) and MANUS_MODE (func, shift or capture).

set margin 0.05
set worst_count 10

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# INPUTS
foreach name {MANUS_PROJECT MANUS_DB MANUS_CORNER MANUS_MODE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(MANUS_CORNER)
set mode $::env(MANUS_MODE)
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
if {$mode ni {func shift capture}} {
  fail "mode $mode is not func, shift or capture"
}
set sdc $::env(MANUS_PROJECT)/constraints/manus_ra_$mode.sdc
set files [list $::env(MANUS_DB) $sdc]
if {[info exists ::env(MANUS_SPEF)]} {
  lappend files $::env(MANUS_SPEF)
}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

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
# Parasitics go in ahead of the SDC because at_mean_arrival picks its reference register from
# the propagated tree, as sign-off does.
read_db $::env(MANUS_DB)
if {[info exists ::env(MANUS_SPEF)]} {
  read_spef $::env(MANUS_SPEF)
  puts "parasitics: $::env(MANUS_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# GROUP OF A REGISTER
# Walks from a clock pin back through the tree's buffers and any functional gate to the group
# gate, and returns the group gate and how many functional gates were passed.
proc gate_walk {iterm} {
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
        return [list $gate $passed]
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
  return [list "" $passed]
}

proc group_label {gate} {
  if {[regexp {^u_core_gate(\d)} $gate -> group]} {
    return g$group
  }
  if {$gate == "u_apb_gate"} {
    return apb
  }
  return ungated
}

# The APB tree pulses in group 1's phase but is a tree of its own, so it keeps its own label.
# A functional gate takes the group of the tree that clocks it, as its registers do.
set group_of [dict create]
set clock_pin_of [dict create]
set lost {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  lassign [gate_walk [sta::sta_to_db_pin $pin]] gate passed
  if {$passed > 1 || ($gate == "" && $passed > 0)} {
    lappend lost $name
  }
  dict set group_of $name [group_label $gate]
  dict set clock_pin_of $name $pin
}
set functional_gates [dict create]
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $cell]
  if {[regexp {^(u_core_gate\d|u_apb_gate)\.} $name]} {
    continue
  }
  lassign [gate_walk [[sta::sta_to_db_inst $cell] findITerm CLK]] gate passed
  if {$gate == "" || $passed > 0} {
    lappend lost $name
  }
  dict set group_of $name [group_label $gate]
  dict set functional_gates $name 1
}
if {[llength $lost] > 0} {
  fail "[llength $lost] registers or functional gates reach no group gate through at most one functional gate, such as [lindex $lost 0]"
}

# PATHS
# One path per endpoint, so every hold-checked endpoint is counted once.
set limit 1000000
set ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  fail "no hold paths found"
}
if {[llength $ends] >= $limit} {
  fail "path search stopped at $limit endpoints"
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_property [$pin instance] ref_name]
}

proc on_macro {pin} {
  expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

proc register_group {pin} {
  global group_of
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[on_macro $pin]} {
    return sram
  }
  if {[dict exists $group_of $name]} {
    return [dict get $group_of $name]
  }
  return unknown
}

proc clock_name {clock} {
  if {$clock == "NULL" || $clock == ""} {
    return none
  }
  return [get_full_name $clock]
}

# CLASSES
set titles(shift) {
  a "a  scan data within a group"
  b "b  scan data across groups or trees"
  c "c  from scan_in ports"
  d "d  to scan_out ports"
  e1 "e  D pins, same group"
  e2 "e  D pins, across groups or trees"
  e3 "e  D pins, from input ports"
  f1 "f  other: functional output ports"
  f2 "f  other: port to port"
  f3 "f  other: group gate enables"
  f4 "f  other: reset removal"
  f5 "f  other: SRAM inputs"
  f6 "f  other: ungated test_clk registers"
  f9 "f  other: unclassified"
  g1 "g  functional gate enables, same group"
  g2 "g  functional gate enables, across trees"
  g3 "g  functional gate enables, from inputs"
}
set required(shift) {a b c d e1}
set required(func) {"clk_core reg" "pclk reg" "clk_core sram" "clk_core input" "clk_core output" "pclk input" "pclk output"}
set required(capture) {"test_clk reg" "test_clk sram"}

proc functional_gate {pin} {
  global functional_gates
  expr {![$pin is_top_level_port] && [dict exists $functional_gates [get_full_name [$pin instance]]]}
}

proc shift_class {end start endpoint launch capture} {
  set pin_name [regsub {^.*/} [get_full_name $endpoint] {}]
  set end_cell [cell_of $endpoint]
  if {[functional_gate $endpoint]} {
    if {[$start is_top_level_port]} {
      return g3
    }
    return [expr {$launch == $capture ? "g1" : "g2"}]
  }
  if {[$endpoint is_top_level_port]} {
    if {[string match "scan_out*" [get_full_name $endpoint]]} {
      return d
    }
    if {[$start is_top_level_port]} {
      return f2
    }
    return f1
  }
  if {[$start is_top_level_port]} {
    if {[string match "scan_in*" [get_full_name $start]]} {
      return c
    }
    if {$pin_name == "D"} {
      return e3
    }
    return f9
  }
  if {[$end check_role] == "removal"} {
    return f4
  }
  if {$end_cell == "sg13g2_slgcp_1"} {
    return f3
  }
  if {$capture == "sram"} {
    return f5
  }
  if {$capture == "ungated"} {
    return f6
  }
  if {[string match "scan_lockup_*" [get_full_name [$start instance]]] \
    || [string match "scan_lockup_*" [get_full_name [$endpoint instance]]]} {
    return b
  }
  if {$pin_name == "SCD"} {
    return [expr {$launch == $capture ? "a" : "b"}]
  }
  if {$pin_name == "D" && [string match "sg13g2_sdfrbpq_*" $end_cell]} {
    return [expr {$launch == $capture ? "e1" : "e2"}]
  }
  return f9
}

set kinds {
  reg "register to register"
  input "from input ports"
  output "to output ports"
  feed "port to port"
  sram "SRAM inputs"
  from_sram "from SRAM outputs"
  gate "group gate enables"
  functional_gate "functional gate enables"
  reset "reset removal"
}

proc clocked_class {end start endpoint} {
  set clock [clock_name [$end target_clk]]
  if {[functional_gate $endpoint]} {
    return "$clock functional_gate"
  }
  if {[$endpoint is_top_level_port]} {
    if {[$start is_top_level_port]} {
      return "$clock feed"
    }
    return "$clock output"
  }
  if {[on_macro $endpoint]} {
    return "$clock sram"
  }
  if {[$start is_top_level_port]} {
    return "$clock input"
  }
  if {[$end check_role] == "removal"} {
    return "$clock reset"
  }
  if {[cell_of $endpoint] == "sg13g2_slgcp_1"} {
    return "$clock gate"
  }
  if {[on_macro $start]} {
    return "$clock from_sram"
  }
  return "$clock reg"
}

# WORST ENDPOINTS
# Path ends are freed by the next timing query, so the worst ones are copied out first.
proc describe {end} {
  global clock_pin_of
  set endpoint [$end pin]
  set start [get_property $end startpoint]
  set notes {}
  if {[on_macro $endpoint]} {
    lappend notes "SRAM pin [regsub {^.*/} [get_full_name $endpoint] {}]"
  }
  set hold_cells {}
  foreach point [get_property $end points] {
    set pin [$point pin]
    if {![$pin is_top_level_port] && [string match "hold*" [get_full_name [$pin instance]]] \
      && [sta::pin_direction $pin] == "output"} {
      lappend hold_cells [cell_of $pin]
    }
  }
  if {[llength $hold_cells] > 0} {
    lappend notes "[llength $hold_cells] hold cells ([join [lsort -unique $hold_cells] {, }])"
  } else {
    lappend notes "no hold cell"
  }
  set launch_pin ""
  if {![$start is_top_level_port] && [dict exists $clock_pin_of [get_full_name [$start instance]]]} {
    set launch_pin [dict get $clock_pin_of [get_full_name [$start instance]]]
  }
  return [dict create slack [get_property $end slack] start [get_full_name $start] \
    endpoint [get_full_name $endpoint] notes $notes launch_pin $launch_pin \
    arrival [expr {[$end data_arrival_time] * 1e9}] capture_clock [expr {[$end target_clk_delay] * 1e9}]]
}

# CLASSIFY
set count [dict create]
set worst [dict create]
set close [dict create]
set violated [dict create]
set rows {}
foreach end $ends {
  set start [get_property $end startpoint]
  set endpoint [$end pin]
  set slack [get_property $end slack]
  set launch [register_group $start]
  set capture [register_group $endpoint]
  if {$mode == "shift"} {
    set class [shift_class $end $start $endpoint $launch $capture]
  } else {
    set class [clocked_class $end $start $endpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [$end target_clk]]
  }
  dict incr count $class
  dict incr close $class [expr {$slack < $margin}]
  dict incr violated $class [expr {$slack < 0}]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  if {[llength $rows] < $worst_count} {
    lappend rows [list [describe $end] $class $launch $capture]
  }
}

set endpoint_count [llength $ends]
set worst_slack [get_property [lindex $ends 0] slack]
unset ends

# CLASS TABLE
set failures 0
if {$mode == "shift"} {
  set order {}
  foreach {key title} $titles(shift) {
    lappend order $key
    set label($key) $title
  }
} else {
  set order {}
  foreach clock {clk_core pclk test_clk none} {
    foreach {kind title} $kinds {
      lappend order "$clock $kind"
      set label($clock\ $kind) "$clock $title"
    }
  }
  foreach key [dict keys $count] {
    if {$key ni $order} {
      lappend order $key
      set label($key) $key
    }
  }
}
foreach key $required($mode) {
  if {![dict exists $count $key]} {
    puts [format "FAIL  %-40s no hold paths found" $label($key)]
    incr failures
  }
}
puts [format "class %-40s %9s %9s %9s %9s" "$mode $corner" endpoints "worst ns" "< 50 ps" "< 0"]
foreach key $order {
  if {![dict exists $count $key]} {
    continue
  }
  set verdict "ok  "
  if {[dict get $violated $key] > 0} {
    set verdict FAIL
    incr failures
  }
  puts [format "%s  %-40s %9d %9.3f %9d %9d" $verdict $label($key) [dict get $count $key] \
    [dict get $worst $key] [dict get $close $key] [dict get $violated $key]]
}

# WORST ENDPOINT TABLE
# Skew is the capture clock's arrival less the launch clock's, without reconvergence credit.
puts [format "rank  %7s  %-5s %-8s %-8s %s" slack class launch capture "startpoint -> endpoint; margin"]
set rank 0
foreach row $rows {
  lassign $row path class launch capture
  incr rank
  if {$mode == "shift"} {
    set class [lindex [split $label($class)] 0]
  } else {
    set class [lindex $class 1]
  }
  set notes [dict get $path notes]
  set arrival [dict get $path arrival]
  set capture_clock [dict get $path capture_clock]
  if {[dict get $path launch_pin] != ""} {
    set launch_pin [dict get $path launch_pin]
    set edge [expr {[string match "*/GATE_N" [get_full_name $launch_pin]] ? "fall" : "rise"}]
    set launch_clock [get_property $launch_pin arrival_min_$edge]
    lappend notes [format "data %.3f, skew %.3f" [expr {$arrival - $launch_clock}] [expr {$capture_clock - $launch_clock}]]
  } else {
    lappend notes [format "arrival %.3f, capture clock %.3f" $arrival $capture_clock]
  }
  puts [format "worst %2d %7.3f  %-5s %-8s %-8s %s -> %s; %s" $rank [dict get $path slack] $class $launch $capture \
    [dict get $path start] [dict get $path endpoint] [join $notes "; "]]
}

puts [format "hold report %s %s: %d endpoints, worst %.3f ns, %d under 50 ps, %d failed" $mode $corner \
  $endpoint_count $worst_slack [tcl::mathop::+ {*}[dict values $close]] $failures]
if {$failures > 0} {
  exit 1
}
