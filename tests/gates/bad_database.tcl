set case $::env(MANUS_BAD_CASE)
set out $::env(MANUS_BAD_OUT)
read_db $::env(MANUS_DB)
set block [ord::get_db_block]

proc walk {iterm} {
  set functional ""
  for {set level 0} {$level < 80} {incr level} {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
      break
    }
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
      if {[regexp {^(u_core_gate\d|u_apb_gate)\.} [$inst getName] -> tree]} {
        return [list $tree $functional]
      }
      if {$functional == ""} {
        set functional $inst
      }
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm == "NULL"} {
      break
    }
  }
  return [list "" $functional]
}

proc move_clock {pin net} {
  puts "moved [[$pin getInst] getName]/[[$pin getMTerm] getName] from [[$pin getNet] getName] to [$net getName]"
  $pin disconnect
  $pin connect $net
}

# Enable and test enable stay open, since only the clock structure is under test.
proc new_gate {name clock near} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] $name]
  [$gate findITerm CLK] connect $clock
  set net [odb::dbNet_create $block ${name}_gclk]
  [$gate findITerm GCLK] connect $net
  lassign [$near getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "added $name clocked from [$clock getName]"
  return $net
}

proc tree_net {group} {
  return [[[[ord::get_db_block] findInst u_core_gate$group.u_gate] findITerm GCLK] getNet]
}

# REGISTERS BY TREE
set free [dict create]
set behind [dict create]
set tree_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [walk [$inst findITerm CLK]] tree functional
  if {![string match u_core_gate* $tree]} {
    continue
  }
  if {$functional == ""} {
    dict lappend free $tree $inst
  } else {
    dict lappend behind $functional $inst
    dict set tree_of $functional $tree
  }
}
set gates [dict keys $behind]
puts "functional gates with registers: [llength $gates]"

proc pair {same} {
  global gates tree_of
  foreach first $gates {
    foreach second $gates {
      if {$first != $second && ([dict get $tree_of $first] == [dict get $tree_of $second]) == $same} {
        return [list $first $second]
      }
    }
  }
  return {}
}

# BAD CONNECTION
# A database without functional gates gets new ones, so that release 1.3 serves as well.
set first0 [lindex [dict get $free u_core_gate0] 0]
switch $case {
  cross {
    # One register of a gate moves to a gate of another shift group.
    lassign [pair 0] from to
    if {$from != ""} {
      puts "bad connection: [$from getName] of [dict get $tree_of $from] gives a register to [$to getName] of [dict get $tree_of $to]"
      move_clock [[lindex [dict get $behind $from] 0] findITerm CLK] [[$to findITerm GCLK] getNet]
    } else {
      set net [new_gate clock_gate_9000 [tree_net 0] $first0]
      move_clock [$first0 findITerm CLK] $net
      move_clock [[lindex [dict get $free u_core_gate1] 0] findITerm CLK] $net
    }
  }
  loose {
    # A gate takes test_clk straight from its port, past the group gates.
    set test_clock [[$block findBTerm test_clk] getNet]
    if {[llength $gates] > 0} {
      puts "bad connection: [[lindex $gates 0] getName] of [dict get $tree_of [lindex $gates 0]] leaves its tree"
      move_clock [[lindex $gates 0] findITerm CLK] $test_clock
    } else {
      move_clock [$first0 findITerm CLK] [new_gate clock_gate_9000 $test_clock $first0]
    }
  }
  double {
    # A gate is clocked from another gate of its own group.
    lassign [pair 1] from to
    if {$from != ""} {
      puts "bad connection: [$from getName] is clocked from [$to getName], both of [dict get $tree_of $to]"
      move_clock [$from findITerm CLK] [[$to findITerm GCLK] getNet]
    } else {
      set net [new_gate clock_gate_9000 [tree_net 0] $first0]
      move_clock [$first0 findITerm CLK] [new_gate clock_gate_9001 $net $first0]
    }
  }
  enable {
    # A gate loses its enable, so its GATE pin has no timing check.
    if {[llength $gates] > 0} {
      set gate [lindex $gates 0]
      puts "bad connection: [$gate getName] of [dict get $tree_of $gate] has its enable cut"
      [$gate findITerm GATE] disconnect
    } else {
      set net [new_gate clock_gate_9000 [tree_net 0] $first0]
      move_clock [$first0 findITerm CLK] $net
    }
  }
  default {
    puts "FAIL  unknown case $case"
    exit 1
  }
}

write_db $out/$case.odb
write_verilog $out/$case.v
puts "wrote $out/$case.odb and $out/$case.v"
