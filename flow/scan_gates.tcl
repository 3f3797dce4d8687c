# GROUP GATES
# Each core group gate is fixed at the median x of the registers that it clocks, directly or
# through a functional gate, on the row nearest mid-height that is clear of macros and halos.
set block [ord::get_db_block]
set core [$block getCoreArea]

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [expr {abs([lindex [$row getOrigin] 1] - $middle)}] $row]
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst u_core_gate$group.u_gate]
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set loads [list $iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set loads [[[$inst findITerm GCLK] getNet] getITerms]
    }
    foreach load $loads {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        lappend sinks [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centre [lindex [lsort -integer $sinks] [expr {[llength $sinks] / 2}]]

  set master [$gate getMaster]
  set placed 0
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set x [expr {$row_x + ($centre - $row_x) / $site * $site}]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$row_y + [$master getHeight]}]
    set clear 1
    foreach box $obstacles {
      if {$x < [$box xMax] && [$box xMin] < $x1 && $row_y < [$box yMax] && [$box yMin] < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $gate setPlacementStatus PLACED
      $gate setOrient [$row getOrient]
      $gate setLocation $x $row_y
      $gate setPlacementStatus FIRM
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no free site for u_core_gate$group"
  }
  puts [format "Shift group gate %d at x %.1f um, %d sinks" $group \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [llength $sinks]]
}

# FUNCTIONAL GATES
# Each functional gate and clone goes back to the centre of the registers that it clocks.
set functional 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || ![string match clock_gate_* [$gate getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "functional gate [$gate getName] clocks nothing"
  }
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  $gate setPlacementStatus PLACED
  incr functional
}
puts "Functional clock gates placed at their registers: $functional"
