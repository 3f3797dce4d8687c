# SCAN FLOPS
# Every register takes its scan twin here, ahead of the power grid, because
# scan_replace crashes on this kit once the grid exists and swapMaster refuses
# a master with more pins. The cell is rebuilt under its own name instead.
# The shift-phase counter keeps plain flops, since it runs in shift.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set plain_area 0
set scan_area 0
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[string match "u_shift_phase.*" $name]} {
    continue
  }
  if {![info exists scan_twin($master_name)]} {
    if {[regexp {^sg13g2_(s?df|dl[hl])} $master_name]} {
      error "no scan twin for $name ($master_name)"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [[ord::get_db] findMaster $scan_twin($master_name)]
  set plain_area [expr {$plain_area + [$master getWidth] * [$master getHeight]}]
  set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight]}]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}

set units [expr {[$block getDbUnitsPerMicron] ** 2}]
puts [format "Scan replacement: %d flops, cell area %.0f um2 -> %.0f um2" \
  $replaced [expr {$plain_area / $units}] [expr {$scan_area / $units}]]

# FUNCTIONAL CLOCK GATES
# Synthesis ties the test enable of its gates low. Joined to scan_en, every functional gate is
# open in shift, and each register then pulses only in its group's phase. The group gates keep
# their test enable low, since they make the stagger.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match clock_gate_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm SCE]
  set tie_net [$pin getNet]
  $pin disconnect
  $pin connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "Functional clock gates on scan_en: $gates"
