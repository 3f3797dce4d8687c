# Hand-off views of the routed block: LEF abstract, and a Liberty timing model of one corner
# per session, since a session with several corners gives every view the slow clock-to-output.

set corner $::env(MANUS_CORNER)
set views $::env(MANUS_VIEWS)

# LIBRARIES
# The kit has its fast SRAM views at -55 C only, so they stand in for -40 C.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib(slow) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
read_liberty $cell_lib($corner)
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner($corner).lib
}

# DESIGN
read_db $::env(MANUS_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1

# The func SDC is read without its set_driving_cell, because the model would add that cell's
# delay to every input arc and set_input_transition does not remove a driving cell in OpenSTA.
set sdc_in [open $::env(MANUS_PROJECT)/constraints/manus_ra_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
if {[regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text] == 0} {
  error "the func SDC no longer sets a driving cell, so this override can go"
}
set sdc_out [file tempfile sdc_file manus_ra_model.sdc]
puts $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_file
file delete $sdc_file
set_propagated_clock [all_clocks]
read_spef $views/manus_ra_$corner.spef

# TIMING MODEL
# The model gets its supply pins from flow/liberty_supply.py, which writes the hand-off copy.
write_timing_model -library_name manus_ra_$corner $views/logs/manus_ra_${corner}_sta.lib

# ABSTRACT
if {$corner eq "typ"} {
  set lef_file $views/manus_ra.lef
  write_abstract_lef $lef_file

  # The abstract carries the supply pins' TopMetal1 terminals only. The Metal5 and TopMetal1
  # straps of the grid are added to the supply pins from the special wires, and the via landing
  # fill on Metal5 stays in the obstructions.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set lef_in [open $lef_file]
  set lef_text [read $lef_in]
  close $lef_in
  foreach supply {VDD VSS} {
    set known {}
    foreach bpin [[$block findBTerm $supply] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend known [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes {}
    foreach wire [[$block findNet $supply] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer in {Metal5 TopMetal1} && $shape ni $known} {
          dict lappend shapes $layer [lrange $shape 1 end]
        }
      }
    }
    set lines {}
    dict for {layer boxes} $shapes {
      lappend lines "      LAYER $layer ;"
      foreach box $boxes {
        lappend lines "        RECT [join [lmap value $box {expr {$value / double($units)}}]] ;"
      }
      puts "LEF: $supply gets [llength $boxes] $layer straps"
    }
    set pin_start [string first "\n  PIN $supply\n" $lef_text]
    set port_end [string first "\n    END\n" $lef_text $pin_start]
    if {$pin_start < 0 || $port_end < 0} {
      error "no port of $supply in the abstract"
    }
    set lef_text [string replace $lef_text $port_end $port_end "\n[join $lines \n]\n"]
  }
  set lef_out [open $lef_file w]
  puts -nonewline $lef_out $lef_text
  close $lef_out
}
