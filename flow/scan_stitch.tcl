set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GLOBAL PLACEMENT
# The floorplan fixes every pin, so the flow skips this step. Groups and
# chains are cut by location, so the cells are spread here first.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK DOMAINS
proc gate_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no clock gate $name"
  }
  return [[$inst findITerm GCLK] getNet]
}

set apb_clock [gate_output u_apb_gate.u_gate]
for {set group 0} {$group < 4} {incr group} {
  set core_clock($group) [gate_output u_core_gate$group.u_gate]
}
set core_clocks [lmap group {0 1 2 3} {set core_clock($group)}]

# A register's clock comes from a group gate, directly or through one functional gate.
proc functional_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match clock_gate_* [$inst getName]]} {
    return $inst
  }
  return ""
}

set flops {}
set functional_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gate [functional_gate $clock]
  set gate_of($inst) $gate
  if {$gate ne ""} {
    if {![info exists gate_flops($gate)]} {
      lappend functional_gates $gate
      set gate_flops($gate) {}
    }
    lappend gate_flops($gate) $inst
    set clock [[$gate findITerm CLK] getNet]
  }
  if {$clock eq $apb_clock} {
    set domain($inst) apb
  } elseif {$clock in $core_clocks} {
    set domain($inst) core
  } else {
    error "[$inst getName] is clocked by [$clock getName], not by a group gate"
  }
  lappend flops $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage is kept next to its second stage in the chain,
# so that it never ends a chain and its output still feeds one flop alone.
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![info exists domain([$load getInst])]} {
    error "synchronizer first stage [$inst getName] does not feed one flop"
  }
  set partner($inst) [$load getInst]
  set second([$load getInst]) 1
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_units {}
set apb_units {}
foreach inst $flops {
  if {[info exists second($inst)]} {
    continue
  }
  set members [list $inst]
  if {[info exists partner($inst)]} {
    lappend members $partner($inst)
  }
  lassign [location $inst] x y
  if {$domain($inst) eq "apb"} {
    lappend apb_units [list $x $y $members]
  } else {
    lappend core_units [list $x $y $members]
  }
}

# SHIFT GROUPS
# The core flops are cut at flop-count quantiles along x. Every APB flop is
# in group 1, so that group takes fewer core flops and all groups are equal.
set apb_count 0
foreach unit $apb_units {
  incr apb_count [llength [lindex $unit 2]]
}
set total [llength $flops]
for {set group 0} {$group < 4} {incr group} {
  set quota($group) [expr {$total * ($group + 1) / 4 - $total * $group / 4}]
  set units_of($group) {}
}
set quota(1) [expr {$quota(1) - $apb_count}]

set group 0
set filled 0
foreach unit [lsort -integer -index 0 $core_units] {
  if {$filled >= $quota($group) && $group < 3} {
    incr group
    set filled 0
  }
  lappend units_of($group) $unit
  incr filled [llength [lindex $unit 2]]
}

for {set group 0} {$group < 4} {incr group} {
  foreach unit $units_of($group) {
    foreach inst [lindex $unit 2] {
      set group_of($inst) $group
      if {$gate_of($inst) eq ""} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $core_clock($group)
      }
    }
  }
}
foreach unit $apb_units {
  foreach inst [lindex $unit 2] {
    set group_of($inst) 1
  }
}

# FUNCTIONAL GATE CLONES
# A gate is cloned for every shift group that its registers fall in, and again wherever they
# spread over more than 300 um, so that no gated bank spans two groups. Each clone takes its
# group gate's clock and sits at the centre of its registers.
set spread_limit [expr {300 * $units}]
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Splits a list of {x y inst} at the median of its longer side until each part spans at most
# the limit, as the sum of its width and height.
proc split_spread {members limit} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $members] < 2} {
    return [list [lmap member $members {lindex $member 2}]]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_spread [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_spread [lrange $sorted $half end] $limit]]
}

set clones 0
foreach gate $functional_gates {
  set parts {}
  foreach group {0 1 2 3} {
    set members {}
    foreach inst $gate_flops($gate) {
      if {$group_of($inst) == $group} {
        lappend members [list {*}[location $inst] $inst]
      }
    }
    if {[llength $members] > 0} {
      foreach part [split_spread $members $spread_limit] {
        lappend parts [list $group $part]
      }
    }
  }

  set index 0
  foreach entry $parts {
    lassign $entry group members
    if {$index == 0} {
      set cell $gate
      set gated_net [[$gate findITerm GCLK] getNet]
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated_net [odb::dbNet_create $block "[$gate getName]_${index}_gclk"]
      [$cell findITerm GCLK] connect $gated_net
      foreach inst $members {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $gated_net
      }
      incr clones
    }
    if {$domain([lindex $members 0]) eq "core"} {
      set clock_pin [$cell findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $core_clock($group)
    } elseif {$index > 0} {
      [$cell findITerm CLK] connect $apb_clock
    }
    lassign [centre $members] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}
puts "Functional clock gates: [llength $functional_gates], clones: $clones"

# GROUP GATES
# The gates are placed here for the first time, and again by the same script
# once the flow's own global placement has moved the flops.
source [file join [file dirname [info script]] scan_gates.tcl]

# CHAIN ORDER
# Each group is walked as a serpentine of horizontal strips and cut into four
# chains of equal length. In group 1 the APB flops follow the core flops, so
# a chain changes tree at most once.
set strip [expr {40 * $units}]
set width [$core xMax]
proc serpentine {units_in strip width bottom} {
  set keyed {}
  foreach unit $units_in {
    lassign $unit x y
    set row [expr {($y - $bottom) / $strip}]
    set along [expr {$row % 2 ? $width - $x : $x}]
    lappend keyed [list [expr {$row * 2 * $width + $along}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set chain_index 0
for {set group 0} {$group < 4} {incr group} {
  set ordered [serpentine $units_of($group) $strip $width [$core yMin]]
  if {$group == 1} {
    lappend ordered {*}[serpentine $apb_units $strip $width [$core yMin]]
  }
  set group_total 0
  foreach unit $ordered {
    incr group_total [llength [lindex $unit 2]]
  }
  set filled 0
  set part 0
  set chain($chain_index) {}
  foreach unit $ordered {
    if {$filled >= $group_total * ($part + 1) / 4 && $part < 3} {
      incr part
      incr chain_index
      set chain($chain_index) {}
    }
    lappend chain($chain_index) {*}[lindex $unit 2]
    incr filled [llength [lindex $unit 2]]
  }
  incr chain_index
}

# A chain must not end on a flop that already drives a port, because the
# port buffer would then be shared with scan_out.
proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
for {set index 0} {$index < 16} {incr index} {
  set flops_in $chain($index)
  if {![drives_port [lindex $flops_in end]]} {
    continue
  }
  for {set position [expr {[llength $flops_in] - 1}]} {$position > 0} {incr position -1} {
    set candidate [lindex $flops_in $position]
    if {![drives_port $candidate] && ![info exists partner($candidate)] && ![info exists second($candidate)]} {
      set chain($index) [concat [lreplace $flops_in $position $position] [list $candidate]]
      break
    }
  }
}

# STITCHING
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[regexp {^sg13g2_(tie|buf)} [[$inst getMaster] getName]]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        drop_dangling $input
      }
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  return $term
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
for {set index 0} {$index < 16} {incr index} {
  set input_term [port_net $block "scan_in\[$index\]"]
  set previous_net [$input_term getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_term connect $previous_net
  }
  set previous ""
  set lockups 0
  foreach inst $chain($index) {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      # Lockup latch, open while the launching tree is low, so that the
      # other tree's edge in the same test_clk cycle takes the old bit.
      set name "scan_lockup_${index}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set x [[$previous getBBox] xMin]
      set y [[$previous getBBox] yMin]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockups
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous_net
    }
    set previous $inst
    puts $report "$index [$inst getName]"
  }

  set output_term [port_net $block "scan_out\[$index\]"]
  set old_net [$output_term getNet]
  if {$old_net ne "NULL"} {
    $output_term disconnect
    drop_dangling $old_net
  }
  $output_term connect $previous_net

  set group [expr {$index / 4}]
  if {[info exists partner($previous)]} {
    error "chain $index ends on a synchronizer first stage"
  }
  foreach inst $chain($index) {
    if {$group_of($inst) != $group} {
      error "chain $index leaves group $group at [$inst getName]"
    }
  }
  puts [format "Scan chain %2d: group %d, %d flops, %d lockup latches" \
    $index $group [llength $chain($index)] $lockups]
}
close $report

for {set group 0} {$group < 4} {incr group} {
  set count 0
  foreach unit $units_of($group) {
    incr count [llength [lindex $unit 2]]
  }
  if {$group == 1} {
    incr count $apb_count
  }
  puts "Shift group $group: $count flops"
}
puts "Scan lockup latches: $latches"
