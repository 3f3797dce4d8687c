# Setup slack into the result output register at the slow corner in func:
# openroad -exit -no_init flow/result_slack.tcl with MANUS_PROJECT, MANUS_DB and, on a routed
# database, MANUS_SPEF (the slow corner's parasitics). Without MANUS_SPEF the wires are
# estimated from placement with the platform's RC and sign-off's 12% slow-corner margin.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# INPUTS
foreach name {MANUS_PROJECT MANUS_DB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set margin [expr {[info exists ::env(MANUS_MARGIN)] ? $::env(MANUS_MARGIN) : 0.25}]
set sdc $::env(MANUS_PROJECT)/constraints/manus_ra_func.sdc
foreach file [list $::env(MANUS_DB) $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# LIBRARIES
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}

# DESIGN
read_db $::env(MANUS_DB)
if {[info exists ::env(MANUS_SPEF)]} {
  if {![file exists $::env(MANUS_SPEF)]} {
    fail "$::env(MANUS_SPEF) is missing"
  }
  read_spef $::env(MANUS_SPEF)
  puts "parasitics: $::env(MANUS_SPEF)"
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.12}]
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
  read_sdc $sdc
}

# RESULT REGISTER
set endpoints {}
foreach inst [get_cells -quiet {u_egress.res_data* u_egress.res_valid*}] {
  set pin [get_pins -quiet [get_full_name $inst]/D]
  if {[llength $pin] == 1} {
    lappend endpoints $pin
  }
}
if {[llength $endpoints] != 32} {
  fail "found [llength $endpoints] result register D pins, expected 32 (res_valid and res_data but the constant bit 28)"
}

set worst_slack 1e9
set parity_slack {}
foreach pin $endpoints {
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    fail "no setup path to [get_full_name $pin]"
  }
  set slack [get_property $path slack]
  set name [get_full_name $pin]
  if {[string match {*res_data?29?*} $name]} {
    set parity_slack $slack
  }
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_name $name
  }
}
if {$parity_slack eq ""} {
  fail "no D pin of res_data\[29\]"
}
report_checks -to [get_pins [get_full_name [lindex $endpoints 0]]] -path_delay max -format end
report_checks -to $worst_name -path_delay max -fields {slew cap fanout} -digits 3
report_checks -through [get_pins u_egress.res_data*29*/D] -path_delay max -fields {slew cap fanout} -digits 3

# RESULT REGISTER GATE
# res_ready reaches the enable of the register's clock gate, which sees the clock ahead of the
# register by its own subtree.
set gates {}
foreach pin $endpoints {
  set clock_pin [get_pins [file dirname [get_full_name $pin]]/CLK]
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  for {set level 0} {$level < 20} {incr level} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$master eq "sg13g2_slgcp_1" && [string match clock_gate_* [$inst getName]]} {
    dict set gates [$inst getName] 1
  }
}
set gate_slack 1e9
foreach gate [dict keys $gates] {
  set path [find_timing_paths -to [get_pins $gate/GATE] -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    fail "no setup check on $gate/GATE"
  }
  set slack [get_property $path slack]
  if {$slack < $gate_slack} {
    set gate_slack $slack
    set gate_name $gate
  }
}
if {[dict size $gates] > 0} {
  report_checks -to [get_pins $gate_name/GATE] -path_delay max -fields {slew cap fanout} -digits 3
}

puts [format "result register: worst setup %.3f ns at %s" $worst_slack $worst_name]
puts [format "parity bit: setup %.3f ns" $parity_slack]
if {[dict size $gates] > 0} {
  puts [format "result gate: %d gates, worst enable setup %.3f ns at %s/GATE" [dict size $gates] $gate_slack $gate_name]
} else {
  puts "result gate: none, the register is ungated"
}
if {$worst_slack < $margin || $parity_slack < $margin || $gate_slack < $margin} {
  fail [format "result register or its gate's enable under %.3f ns" $margin]
}
puts [format "ok  every result register D pin and gate enable has at least %.3f ns" $margin]
