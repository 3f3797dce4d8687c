set views $::env(MANUS_VIEWS)

# EXTRACTION
read_db $::env(MANUS_DB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/manus_ra_typ.spef

# CORNERS
# The slow and fast corners carry 12% more and less capacitance than the nominal extraction,
# as sign-off reads them. Every value is scaled in place and C_UNIT stays 1 PF, because some
# IEEE 1481 readers refuse a unit other than a power of ten.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set nominal [open $views/manus_ra_typ.spef]
  set scaled [open $views/manus_ra_$corner.spef w]
  set in_caps 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
      set line [format "*D_NET %s %.6g" $net [expr {$total * $factor}]]
    } elseif {$line eq "*CAP"} {
      set in_caps 1
    } elseif {$line eq "*RES" || $line eq "*END"} {
      set in_caps 0
    } elseif {$in_caps && [regexp {^(.*\s)(\S+)\s*$} $line -> head value]} {
      set line [format "%s%.6g" $head [expr {$value * $factor}]]
    } elseif {[string match {\*C_UNIT *} $line] && $line ne "*C_UNIT 1 PF"} {
      error "unexpected capacitance unit in the nominal SPEF: $line"
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  puts "SPEF $corner: capacitance x $factor"
}
