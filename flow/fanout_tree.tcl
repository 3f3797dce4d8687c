# HIGH-FANOUT REGISTERS
# Global placement buffers a register's fanout as a chain of clusters that are not compact: in
# run clean-09 freeze_group[2] reached 431 loads over 1,350 um through 15 buffers whose nets ran
# up to 200 fF each, took 7 ns, and missed setup by 0.362 ns after routing against +0.47 ns
# estimated at CTS. Where a register drives at least 128 loads and the farthest lies more than
# 1,500 um away, its chain is removed and a tree is built in its place: the loads are bisected
# along the longer side of their box into eight parts a level, with a buffer at the centre of
# each part, below one root buffer beside the register.
set fanout_loads 128
set fanout_reach 1500.0
set ::fanout_block [ord::get_db_block]
set ::fanout_units [$::fanout_block getDbUnitsPerMicron]

proc fanout_walk {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "A"} {
      lassign [fanout_walk [[$inst findITerm X] getNet]] below_buffers below_loads
      lappend buffers $inst {*}$below_buffers
      lappend loads {*}$below_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

proc fanout_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]]
}

proc fanout_split {iterms} {
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 2]
  }
  foreach entry [lrange $sorted $half end] {
    lappend second [lindex $entry 2]
  }
  return [list $first $second]
}

proc fanout_build {net iterms prefix} {
  if {[llength $iterms] <= 8} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set parts [list $iterms]
  set levels [expr {min(3, int(ceil(log(ceil([llength $iterms] / 8.0)) / log(2))))}]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach part $parts {
      if {[llength $part] > 1} {
        lappend next {*}[fanout_split $part]
      } else {
        lappend next $part
      }
    }
    set parts $next
  }
  foreach part $parts {
    if {[llength $part] == 0} {
      continue
    }
    set size [llength $part]
    set master [expr {$size > 64 ? "sg13g2_buf_16" : ($size > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
    set name ${prefix}_$::fanout_count
    incr ::fanout_count
    set buffer [odb::dbInst_create $::fanout_block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $::fanout_block ${name}_x]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [fanout_centre $part] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    fanout_build $out $part $prefix
  }
}

set fanout_trees 0
foreach inst [$::fanout_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set q [$inst findITerm Q]
  if {$q == "NULL" || [$q getNet] == "NULL"} {
    continue
  }
  lassign [fanout_walk [$q getNet]] buffers loads
  if {[llength $loads] < $fanout_loads} {
    continue
  }
  lassign [$inst getLocation] x y
  set reach 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    set reach [expr {max($reach, double(abs($lx - $x) + abs($ly - $y)) / $::fanout_units)}]
  }
  if {$reach <= $fanout_reach} {
    continue
  }

  # Every load goes onto the register's net before the chain's buffers are deleted.
  set q_net [$q getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $q_net
  }
  foreach buffer $buffers {
    set out [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$out != "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }

  set prefix fanout_tree_$fanout_trees
  set ::fanout_count 0
  set root [odb::dbInst_create $::fanout_block [[ord::get_db] findMaster sg13g2_buf_16] ${prefix}_root]
  set root_net [odb::dbNet_create $::fanout_block ${prefix}_root_x]
  foreach iterm $loads {
    $iterm disconnect
  }
  [$root findITerm A] connect $q_net
  [$root findITerm X] connect $root_net
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  fanout_build $root_net $loads $prefix
  puts [format "fanout: %s, %d loads reaching %.0f um, chain of %d buffers replaced by a tree of %d" \
    [$inst getName] [llength $loads] $reach [llength $buffers] [expr {$::fanout_count + 1}]]
  incr fanout_trees
}
global_connect
puts "fanout: $fanout_trees registers given a tree"
