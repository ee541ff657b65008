# Libraries, corners and parasitics shared by the esc stages

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set flow_build $::env(FLOW_BUILD)

# Cells that repair may not use: the platform's list, and flops without a scan twin of
# the same footprint.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__dfbbn_*
}

# The SRAMs have a typical view only, which every corner uses.
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}

proc read_libraries {{corners {ss ff}}} {
  global kit_lib_dir sram_masters corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_lib_dir/[dict get $corner_libs $corner]
    foreach master $sram_masters {
      read_liberty -corner $corner $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
    }
  }
}

proc read_netlist {netlist} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
  }
  read_libraries
  read_verilog $netlist
  link_design esc
}

proc read_stage {odb {corners {ss ff}}} {
  read_db $odb
  read_libraries $corners
  routing_layers
}

# Signals stay on met1 to met4; met5 carries power only.
proc routing_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}

# Mode constraints as sign-off reads them, with placement parasitics.
proc read_constraints {mode} {
  global platform_dir dont_use_cells
  read_sdc constraints/$mode.sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc stage_done {name odb} {
  write_db $odb
  puts "stage $name: wrote $odb"
}
