# SPARE CELL ISLANDS
# Islands of spare gates and scan flops sit on a regular grid over the placed logic, so that a
# later fix in the metal layers alone finds cells near any register. Every spare is named
# spare_<island>_<kind>_<n>, with <kind> one of the names in the mix below or tie, and its tie
# nets spare_<island>_low<n>.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Grid pitch of 240 x 170 um keeps every cell of the grid within 128 um of its centre.
set pitch_x 240.0
set pitch_y 170.0
set reach_limit 150.0

# Gate mix of one island. Hot islands hold twice this.
set island_mix {
  inv sg13g2_inv_1 2
  buf sg13g2_buf_2 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  flop sg13g2_sdfrbpq_1 1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# OBSTACLES
# Macros with their halos and the floorplan's blockages.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# REGISTERS
proc is_register {master_name} {
  return [regexp {^sg13g2_(s?dfrbp|dll)} $master_name]
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_register [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $registers] == 0} {
  error "no registers to place spare islands by"
}

# FREE LOCATION
# The nearest row position to a point at which a block of the given size clears every
# obstacle, searched over the rows by distance. The flow sources this file inside a proc, so
# the procs take their data as arguments.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}

proc free_location {rows obstacles core x y width height} {
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    set row_box [$row getBBox]
    if {$row_y + $height > [$core yMax]} {
      continue
    }
    set dy [expr {abs($row_y - $y)}]
    if {$best_distance ne {} && $dy >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set intervals [list [list [$row_box xMin] [expr {[$row_box xMax] - $width}]]]
    foreach box $obstacles {
      lassign $box ox0 oy0 ox1 oy1
      if {$row_y + $height <= $oy0 || $oy1 <= $row_y} {
        continue
      }
      set next {}
      foreach interval $intervals {
        lassign $interval low high
        if {$ox0 - $width > $low} {
          lappend next [list $low [expr {min($high, $ox0 - $width)}]]
        }
        if {$ox1 < $high} {
          lappend next [list [expr {max($low, $ox1)}] $high]
        }
      }
      set intervals $next
    }
    foreach interval $intervals {
      lassign $interval low high
      if {$high < $low} {
        continue
      }
      set candidate [expr {min(max($x, $low), $high)}]
      set candidate [expr {$row_x + ($candidate - $row_x + $site - 1) / $site * $site}]
      if {$candidate > $high} {
        set candidate [expr {$candidate - $site}]
      }
      set distance [expr {hypot($candidate - $x, $dy)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $candidate $row_y $row]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "no free place for a spare island near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return $best
}

# ISLAND SITES
# A grid cell gets an island when it holds a register, at the cell's centre or the nearest
# free place to it.
set step_x [expr {round($pitch_x * $units)}]
set step_y [expr {round($pitch_y * $units)}]
set columns [expr {int(ceil(double([$core dx]) / $step_x))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $step_y))}]
set occupied [dict create]
foreach register $registers {
  lassign $register name x y
  set column [expr {min(($x - [$core xMin]) / $step_x, $columns - 1)}]
  set grid_row [expr {min(($y - [$core yMin]) / $step_y, $grid_rows - 1)}]
  dict incr occupied [list $column $grid_row]
}

set islands {}
foreach cell [lsort [dict keys $occupied]] {
  lassign $cell column grid_row
  set x [expr {[$core xMin] + $column * $step_x + $step_x / 2}]
  set y [expr {[$core yMin] + $grid_row * $step_y + $step_y / 2}]
  lappend islands [list [format "x%02d_y%d" $column $grid_row] $x $y 1]
}

# HOT ISLANDS
# Fixes are likeliest in the result path and its output register, the APB registers and
# readback, and the allocator, so each gets an island of twice the mix at the median of its
# registers. The allocator spans about 800 um and gets two, at its 25th and 75th percentiles.
proc register_point {registers pattern share} {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name x y
    if {[string match $pattern $name]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no registers match $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {int([llength $xs] * $share)}]
  return [list [lindex $xs $index] [lindex $ys [expr {[llength $ys] / 2}]]]
}

foreach {name pattern share} {
  result_queue u_egress.* 0.5
  apb u_apb.* 0.5
  alloc_west u_alloc.* 0.25
  alloc_east u_alloc.* 0.75
} {
  lassign [register_point $registers $pattern $share] x y
  lappend islands [list $name $x $y 2]
}

set sum_x 0
set sum_y 0
set count 0
foreach register $registers {
  lassign $register name x y
  if {[string match "u_egress.res_*" $name]} {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  error "no result output registers (u_egress.res_*)"
}
lappend islands [list result_out [expr {$sum_x / $count}] [expr {$sum_y / $count}] 2]

# CELLS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set row_height [[[lindex $rows 0] getSite] getHeight]
set island_width [expr {round(32.0 * $units)}]
set spare_area 0.0
set spare_count 0
set flop_count 0
set placed {}
foreach island $islands {
  lassign $island island_name target_x target_y scale
  set cells {}
  foreach {kind master_name count} $island_mix {
    for {set index 0} {$index < $count * $scale} {incr index} {
      lappend cells [list spare_${island_name}_${kind}_$index $master_name]
    }
  }
  set inputs 0
  foreach cell $cells {
    foreach mterm [[$db findMaster [lindex $cell 1]] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells [list spare_${island_name}_tie_$index sg13g2_tielo]
  }

  # Cells are laid side by side in rows of about 32 um, and the placer legalizes them.
  set rows_needed 0
  set width 0
  foreach cell $cells {
    set width [expr {$width + [[$db findMaster [lindex $cell 1]] getWidth]}]
  }
  set rows_needed [expr {($width + $island_width - 1) / $island_width}]
  lassign [free_location $rows $obstacles $core $target_x $target_y $island_width [expr {$rows_needed * $row_height}]] \
    origin_x origin_y origin_row
  set x $origin_x
  set y $origin_y
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    lappend tie_nets [odb::dbNet_create $block spare_${island_name}_low$index]
  }
  set pin_index 0
  set created {}
  foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$x + [$master getWidth] > $origin_x + $island_width} {
      set x $origin_x
      set y [expr {$y + $row_height}]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [expr {(($y - $origin_y) / $row_height) % 2 == 0 ? [$origin_row getOrient] : \
      ([$origin_row getOrient] eq "R0" ? "MX" : "R0")}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr spare_count
    lappend created $inst
  }
  # Supply pins are joined before dont_touch is set, since global_connect skips such cells.
  global_connect
  foreach inst $created {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "sg13g2_tielo"} {
      set index [lindex [split [$inst getName] _] end]
      [$inst findITerm L_LO] connect [lindex $tie_nets $index]
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [lindex $tie_nets [expr {$pin_index / $tie_fanout}]]
        incr pin_index
      }
    }
    # The flops stay free of dont_touch, which would stop the clock tree builder.
    if {$master_name eq "sg13g2_sdfrbpq_1"} {
      incr flop_count
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend placed [list $island_name [expr {$origin_x / double($units)}] [expr {$origin_y / double($units)}] \
    [llength $created]]
}

# REACH
# Every register must have an island within about 150 um.
set worst 0.0
set worst_name ""
foreach register $registers {
  lassign $register name x y
  set nearest {}
  foreach island $placed {
    lassign $island island_name island_x island_y
    set distance [expr {hypot($x / double($units) - $island_x - 16.0, $y / double($units) - $island_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match sg13g2_fill* [$master getName]] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
puts [format "Spare islands: %d (%d on the grid), %d cells, %d flops, %.0f um2, %.2f%% of %.0f um2 of logic" \
  [llength $placed] [dict size $occupied] $spare_count $flop_count $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "Spare islands: farthest register %.1f um from an island (%s)" $worst $worst_name]
if {$worst > $reach_limit} {
  error [format "register %s is %.1f um from the nearest spare island" $worst_name $worst]
}
