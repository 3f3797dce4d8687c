# PLACEMENT BLOCKAGES
# Boxes are lists of x0 y0 x1 y1 in database units. A cell that stands inside a hard blockage (a
# macro's halo) needs the blockage cut around it, so that the placer and check_placement count
# it as placed in a row.
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}
proc subtract_box {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box c0 d0 c1 d1
  if {!($x0 < $c1 && $c0 < $x1 && $y0 < $d1 && $d0 < $y1)} {
    return [list $rect]
  }
  set pieces {}
  if {$c0 > $x0} {
    lappend pieces [list $x0 $y0 $c0 $y1]
  }
  if {$c1 < $x1} {
    lappend pieces [list $c1 $y0 $x1 $y1]
  }
  set m0 [expr {max($x0, $c0)}]
  set m1 [expr {min($x1, $c1)}]
  if {$d0 > $y0} {
    lappend pieces [list $m0 $y0 $m1 $d0]
  }
  if {$d1 < $y1} {
    lappend pieces [list $m0 $d1 $m1 $y1]
  }
  return $pieces
}
proc cut_blockages {boxes} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set b [$blockage getBBox]
    set rect [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    if {![overlaps $rect $boxes]} {
      continue
    }
    set rects [list $rect]
    foreach box $boxes {
      set next {}
      foreach r $rects {
        lappend next {*}[subtract_box $r $box]
      }
      set rects $next
    }
    odb::dbBlockage_destroy $blockage
    foreach r $rects {
      odb::dbBlockage_create [ord::get_db_block] {*}$r
    }
  }
}
