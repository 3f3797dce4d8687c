# MACRO PIN DIODES
# check_antennas judges a macro pin only by the values in the macro's LEF. On the GDS, with an
# SRAM's own wires and gates, and with a driver or diode counted only from the metal that joins it
# (make antenna-gds), an SRAM input whose driver the router joins only on a higher layer breaks
# the limit of 200 on Metal3, and an SRAM's own wire takes up to 41% of that limit. So every macro
# input gets an sg13g2_antennanp beside its pin, and every cell input that a macro output drives
# gets one beside its cell: before global routing, and again in the ECO for the pins that it
# buffers.
#
# Each diode records the pin that it protects (property manus_diode_for), and is joined to that
# pin's net again when a repair or the ECO has put a buffer in front of the pin.
#
# A diode beside a macro pin stands in the macro's halo, in the nearest free slot of the rows
# within 19 um of the pin, and the halo is cut around it. Slots lie on a grid of one diode width
# (three sites) from the core's west edge: two diodes in a row abut or stand a diode width apart,
# and in neighbouring rows they stand exactly above each other or a diode width apart. A cell's
# N-well reaches 0.24 um past its sides, so two cells one or two sites apart break the N-well
# spacing of 0.62 um (NW.b): a slot keeps three sites (1.44 um) from any other cell and from the
# halo's edge in its own and the neighbouring rows, and 2 um from the macro. A diode for a cell
# input stands beside its cell and is legalized with every other cell locked, unless that cell
# is fixed in a halo (a pin buffer of the ECO), where it takes a slot as a pin's diode does.
source $::env(MANUS_FLOW_DIR)/blockages.tcl

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_property manus_diode_for

proc diode_signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}}]
}

# Every macro input on a signal or clock net, and every cell input on a net that a macro output
# drives, as {iterm kind}.
proc macro_diode_owners {} {
  set owners {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {![diode_signal_net $net]} {
        continue
      }
      set io [$mterm getIoType]
      if {$io eq "INPUT"} {
        lappend owners [list $iterm pin]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $::macro_diode_master} {
            continue
          }
          if {[[$sink getMTerm] getIoType] eq "INPUT"} {
            lappend owners [list $sink sink]
          }
        }
      } else {
        error "macro pin [[$inst getName]]/[$mterm getName] is [$io] on a signal net"
      }
    }
  }
  return $owners
}

proc diode_owner_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SITE GRID
proc diode_grid {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::dg_x0 [$core xMin]
  set ::dg_y0 [$core yMin]
  set site [[lindex [$block getRows] 0] getSite]
  set ::dg_site [$site getWidth]
  set ::dg_rowh [$site getHeight]
  set ::dg_master [[ord::get_db] findMaster $::macro_diode_master]
  if {$::dg_master eq "NULL"} {
    error "no master $::macro_diode_master"
  }
  set ::dg_w [expr {[$::dg_master getWidth] / $::dg_site}]
  if {$::dg_w * $::dg_site != [$::dg_master getWidth] || [$::dg_master getHeight] != $::dg_rowh} {
    error "$::macro_diode_master does not fit the site grid"
  }
  set ::dg_rows [dict create]
  foreach row [$block getRows] {
    set b [$row getBBox]
    set r [expr {([$b yMin] - $::dg_y0) / $::dg_rowh}]
    dict lappend ::dg_rows $r [list [expr {([$b xMin] - $::dg_x0) / $::dg_site}] \
      [expr {([$b xMax] - $::dg_x0) / $::dg_site}] [$row getOrient]]
  }
  set ::dg_occ [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set kind X
    if {[odb::dbStringProperty_find $inst $::macro_diode_property] ne "NULL"} {
      set kind D
    }
    diode_mark [$inst getBBox] $kind
  }
  set ::dg_blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set b [$blockage getBBox]
      lappend ::dg_blockages [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set ::dg_inside [dict create]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set ::dg_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend ::dg_macros [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] \
        [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]]
    }
  }
}

proc diode_mark {box kind} {
  set r0 [expr {([$box yMin] - $::dg_y0) / $::dg_rowh}]
  set r1 [expr {([$box yMax] - $::dg_y0 + $::dg_rowh - 1) / $::dg_rowh}]
  set s0 [expr {([$box xMin] - $::dg_x0) / $::dg_site}]
  set s1 [expr {([$box xMax] - $::dg_x0 + $::dg_site - 1) / $::dg_site}]
  for {set r $r0} {$r < $r1} {incr r} {
    for {set s $s0} {$s < $s1} {incr s} {
      dict set ::dg_occ $r,$s $kind
    }
  }
}

# A site is inside when one hard blockage holds it whole: the cuts follow cell edges, which lie
# on the site grid.
proc diode_inside {r s} {
  if {[dict exists $::dg_inside $r,$s]} {
    return [dict get $::dg_inside $r,$s]
  }
  set x0 [expr {$::dg_x0 + $s * $::dg_site}]
  set y0 [expr {$::dg_y0 + $r * $::dg_rowh}]
  set x1 [expr {$x0 + $::dg_site}]
  set y1 [expr {$y0 + $::dg_rowh}]
  set inside 0
  foreach b $::dg_blockages {
    lassign $b a0 b0 a1 b1
    if {$a0 <= $x0 && $x1 <= $a1 && $b0 <= $y0 && $y1 <= $b1} {
      set inside 1
      break
    }
  }
  dict set ::dg_inside $r,$s $inside
  return $inside
}

proc diode_kind {r s} {
  if {[dict exists $::dg_occ $r,$s]} {
    return [dict get $::dg_occ $r,$s]
  }
  return ""
}

proc diode_row {r s} {
  if {![dict exists $::dg_rows $r]} {
    return ""
  }
  foreach row [dict get $::dg_rows $r] {
    lassign $row s0 s1 orient
    if {$s0 <= $s && $s + $::dg_w <= $s1} {
      return $orient
    }
  }
  return ""
}

proc diode_slot_ok {r s} {
  set w $::dg_w
  for {set i $s} {$i < $s + $w} {incr i} {
    if {[diode_kind $r $i] ne "" || ![diode_inside $r $i]} {
      return 0
    }
  }
  foreach rr [list [expr {$r - 1}] $r [expr {$r + 1}]] {
    for {set i [expr {$s - 3}]} {$i < $s + $w + 3} {incr i} {
      set kind [diode_kind $rr $i]
      if {$kind eq "X"} {
        return 0
      }
      if {$kind eq "" && ![diode_inside $rr $i]} {
        return 0
      }
      # Another diode abuts in the same row, or stands exactly above or below.
      if {$kind eq "D" && $rr != $r && ($i < $s || $i >= $s + $w)} {
        return 0
      }
    }
  }
  set box [list [expr {$::dg_x0 + $s * $::dg_site}] [expr {$::dg_y0 + $r * $::dg_rowh}] \
    [expr {$::dg_x0 + ($s + $w) * $::dg_site}] [expr {$::dg_y0 + ($r + 1) * $::dg_rowh}]]
  return [expr {![overlaps $box $::dg_macros]}]
}

# The nearest slot to a point, in rows within five rows and 40 diode widths to either side.
proc diode_slot {px py} {
  set w $::dg_w
  set pitch [expr {$w * $::dg_site}]
  set rc [expr {int(floor(($py - $::dg_y0) / double($::dg_rowh)))}]
  set kc [expr {int(floor(($px - $::dg_x0) / double($pitch)))}]
  set candidates {}
  for {set r [expr {$rc - 5}]} {$r <= $rc + 5} {incr r} {
    if {![dict exists $::dg_rows $r]} {
      continue
    }
    set cy [expr {$::dg_y0 + $r * $::dg_rowh + $::dg_rowh / 2}]
    for {set k [expr {$kc - 40}]} {$k <= $kc + 40} {incr k} {
      set cx [expr {$::dg_x0 + $k * $pitch + $pitch / 2}]
      lappend candidates [list [expr {abs($cx - $px) + abs($cy - $py)}] $r [expr {$k * $w}]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost r s
    set orient [diode_row $r $s]
    if {$orient ne "" && [diode_slot_ok $r $s]} {
      return [list $r $s $orient]
    }
  }
  return ""
}

proc diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Adds the missing diodes and joins every diode to its pin's net. Returns the number of diodes
# created.
proc macro_diodes {} {
  set block [ord::get_db_block]
  diode_grid
  set present [dict create]
  set next 0
  foreach inst [$block getInsts] {
    set prop [odb::dbStringProperty_find $inst $::macro_diode_property]
    if {$prop ne "NULL"} {
      dict set present [$prop getValue] $inst
      if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> index] && $index >= $next} {
        set next [expr {$index + 1}]
      }
    }
  }
  set owners [macro_diode_owners]
  set counts [dict create pin 0 sink 0]
  set rejoined 0
  set slotted 0
  set legalized {}
  set unslotted {}
  set cut {}
  set seen [dict create]
  foreach owner $owners {
    lassign $owner iterm kind
    set key [diode_owner_key $iterm]
    dict incr counts $kind
    dict set seen $key 1
    set net [$iterm getNet]
    if {[dict exists $present $key]} {
      set diode [dict get $present $key]
      set a [$diode findITerm A]
      if {[$a getNet] ne $net} {
        $a disconnect
        $a connect $net
        incr rejoined
      }
      continue
    }
    set diode [odb::dbInst_create $block $::dg_master macro_diode_$next]
    incr next
    odb::dbStringProperty_create $diode $::macro_diode_property $key
    [$diode findITerm A] connect $net
    set slot ""
    if {$kind eq "pin" || [[$iterm getInst] getPlacementStatus] eq "FIRM"} {
      lassign [diode_centre $iterm] px py
      set slot [diode_slot $px $py]
      if {$slot eq ""} {
        lappend unslotted $key
      }
    }
    if {$slot ne ""} {
      lassign $slot r s orient
      set x [expr {$::dg_x0 + $s * $::dg_site}]
      set y [expr {$::dg_y0 + $r * $::dg_rowh}]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      diode_mark [$diode getBBox] D
      lappend cut [list $x $y [expr {$x + $::dg_w * $::dg_site}] [expr {$y + $::dg_rowh}]]
      incr slotted
    } else {
      lassign [diode_centre $iterm] px py
      $diode setLocation $px $py
      $diode setPlacementStatus PLACED
      lappend legalized $diode
    }
  }
  set lost 0
  foreach key [dict keys $present] {
    if {![dict exists $seen $key]} {
      incr lost
    }
  }
  # Diodes that abut in a row are cut out of the halo as one box.
  set runs {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $cut]] {
    lassign $box x0 y0 x1 y1
    set last [lindex $runs end]
    if {$last ne "" && [lindex $last 1] == $y0 && [lindex $last 2] == $x0} {
      lset runs end 2 $x1
    } else {
      lappend runs $box
    }
  }
  cut_blockages $runs
  if {[llength $legalized] > 0} {
    set moving [dict create]
    foreach diode $legalized {
      dict set moving $diode 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  check_placement -verbose
  set created [expr {$slotted + [llength $legalized]}]
  puts "DIODES: [dict get $counts pin] macro inputs and [dict get $counts sink] cell inputs driven by\
    macros; $created diodes created, $slotted in halo slots and [llength $legalized] legalized beside\
    their cells; $rejoined joined to their pin's net again; $lost protect a pin that is gone"
  foreach key $unslotted {
    puts "DIODES: no halo slot within reach of $key; legalized"
  }
  return $created
}
