# GROUP GATES
# Each core group gate is fixed at the median x of the cells that it clocks,
# on the row nearest mid-height that is clear of macros and their halos.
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
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [expr {([$box xMin] + [$box xMax]) / 2}]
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
