set check $::env(MANUS_CHECK)
set views $::env(MANUS_VIEWS)

proc figure {args} {
  puts "figure [join $args]"
}

proc ui_time {value} {
  return [format %.4f [sta::time_sta_ui $value]]
}

# Port-to-register figures of the kind a Liberty model carries: setup and hold as data delay
# against capture clock latency plus the register's own check, without uncertainty, and
# clock-to-output as the output's arrival after the launching edge.
proc input_figures {port} {
  foreach {side arc} {max setup min hold} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
      if {![$path_end is_check]} {
        continue
      }
      set path [$path_end path]
      set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
      if {$arc eq "setup"} {
        set value [expr {$data - [$path_end target_clk_delay] + [$path_end margin]}]
      } else {
        set value [expr {[$path_end target_clk_delay] - $data + [$path_end margin]}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst eq ""} {
      error "no $arc check from $port"
    }
    figure $port $arc [ui_time $worst]
  }
}

proc output_figure {port from} {
  set worst ""
  foreach path_end [find_timing_paths {*}$from -to [get_ports $port] -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    set value [$path_end data_arrival_time]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no clocked path to $port"
  }
  figure $port clock_to_output [ui_time $worst]
}

proc through_figure {from to} {
  set path_end [lindex [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max] 0]
  if {$path_end eq ""} {
    error "no path from $from to $to"
  }
  figure $from->$to combinational [ui_time [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]]
}

set inputs {rec_valid rec_data[53] res_ready apb_psel apb_pwdata[0]}
set outputs {rec_ready res_valid res_data[0] apb_prdata[0] apb_pready}

if {[catch {
  switch $check {
    lef {
      # LEF
      read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
      read_lef $views/manus_ra.lef
      set master [[ord::get_db] findMaster manus_ra]
      if {$master eq "NULL"} {
        error "no macro manus_ra in the LEF"
      }
      set layers [dict create]
      foreach supply {VDD VSS} {
        foreach mpin [[$master findMTerm $supply] getMPins] {
          foreach box [$mpin getGeometry] {
            dict incr layers "$supply [[$box getTechLayer] getName]"
          }
        }
      }
      set database [odb::dbDatabase_create]
      odb::read_db $database $::env(MANUS_DB)
      set block [[$database getChip] getBlock]
      set die [$block getDieArea]
      set lef_figures [list [$master getWidth] [$master getHeight] [llength [$master getMTerms]]]
      set db_figures [list [$die dx] [$die dy] [llength [$block getBTerms]]]
      puts "lef: width, height, pins $lef_figures; database $db_figures; supply shapes $layers"
      if {$lef_figures ne $db_figures} {
        error "the LEF macro differs from the database"
      }
      foreach key {{VDD Metal5} {VDD TopMetal1} {VSS Metal5} {VSS TopMetal1}} {
        if {![dict exists $layers $key]} {
          error "no $key shapes in the LEF"
        }
      }
    }
    liberty {
      # LIBERTY IN OPENROAD
      foreach corner {slow typ fast} {
        read_liberty $views/manus_ra_$corner.lib
        set cell [get_lib_cells -quiet manus_ra_$corner/manus_ra]
        if {$cell eq ""} {
          error "no cell manus_ra in manus_ra_$corner.lib"
        }
        puts "liberty: manus_ra_$corner.lib reads, [llength [get_lib_pins manus_ra_$corner/manus_ra/*]] pins"
      }
    }
    model {
      # LIBERTY IN OPENSTA
      # The model sits in a wrapper with the func clock periods and output load. Its clocks are
      # propagated, because with ideal clocks OpenSTA takes the model's clock tree delay off
      # every arc.
      read_liberty $views/manus_ra_$::env(MANUS_CORNER).lib
      read_verilog $::env(MANUS_WRAPPER)
      link_design manus_ra_top
      create_clock -name clk_core -period 8.333 [get_ports clk_core]
      create_clock -name pclk -period 20.0 [get_ports pclk]
      create_clock -name test_clk -period 10.0 [get_ports test_clk]
      set_propagated_clock [all_clocks]
      set_load 0.020 [all_outputs]
      set_input_delay 0 -clock clk_core [get_ports {rec_valid rec_data[53] res_ready}]
      set_input_delay 0 -clock pclk [get_ports {apb_psel apb_pwdata[0]}]
      foreach port $inputs {
        input_figures $port
      }
      set_output_delay 0 -clock clk_core [get_ports {rec_ready res_valid res_data[0]}]
      set_output_delay 0 -clock pclk [get_ports {apb_prdata[0] apb_pready}]
      through_figure rec_data[53] rec_ready
      unset_input_delay -clock clk_core [get_ports {rec_valid rec_data[53] res_ready}]
      unset_input_delay -clock pclk [get_ports {apb_psel apb_pwdata[0]}]
      foreach port $outputs {
        output_figure $port {}
      }
    }
    flat {
      # FLAT DESIGN
      set corner $::env(MANUS_CORNER)
      set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
      set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
      read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
      foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
      }
      read_verilog $views/manus_ra.v
      link_design manus_ra
      set ::clock_tree_built 1
      read_sdc $::env(MANUS_SDC)
      set_propagated_clock [all_clocks]
      read_spef $views/manus_ra_$corner.spef
      # write_timing_model leaves out the OCV derates, which the chip applies to the model's
      # arcs, so the nominal figures are taken without them.
      if {$::env(MANUS_NOMINAL)} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
      }
      foreach port $inputs {
        input_figures $port
      }
      through_figure rec_data[53] rec_ready
      foreach port $outputs {
        output_figure $port [list -from [all_registers -clock_pins]]
      }
    }
  }
} message]} {
  puts "FAIL  $check: $message"
  exit 1
}
puts "done $check"
exit 0
