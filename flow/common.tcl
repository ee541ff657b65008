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

# Port-unit cells that legalization pushed out of their port band go back inside it and are
# legalized again, up to three times, each time further in from the band's edge, since the
# legalizer may push a cell out again when the sites by the edge are full.
proc hold_port_units {} {
  set block [ord::get_db_block]
  set boxes {}
  for {set port 0} {$port < 4} {incr port} {
    set property [odb::dbStringProperty_find $block port${port}_band]
    if {$property eq "NULL"} { error "hold_port_units: the database has no box for port $port's band" }
    lappend boxes [$property getValue]
  }
  set total 0
  foreach steps {1 4 10} {
    set margin_x [microns [expr {0.46 * $steps}]]
    set margin_y [microns [expr {2.72 * $steps}]]
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      if {![regexp {^(receive|transmit|rx_reset)\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> unit port]} continue
      lassign [lindex $boxes $port] x0 y0 x1 y1
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} continue
      set x [expr {max($x0 + $margin_x, min([$box xMin], $x1 - $margin_x - [$box getDX]))}]
      set y [expr {max($y0 + $margin_y, min([$box yMin], $y1 - $margin_y - [$box getDY]))}]
      $inst setLocation $x $y
      incr moved
    }
    if {!$moved} break
    detailed_placement
    incr total $moved
  }

  # What the legalizer still pushes out is set on a free-or-not legal site inside the band and
  # held there while the legalizer moves its neighbours.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![regexp {^(receive|transmit|rx_reset)\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> unit port]} continue
    lassign [lindex $boxes $port] x0 y0 x1 y1
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} continue
    set x [expr {max($x0 + [microns 4.6], min([$box xMin], $x1 - [microns 4.6] - [$box getDX]))}]
    set y [expr {max($y0 + [microns 5.44], min([$box yMin], $y1 - [microns 5.44] - [$box getDY]))}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x >= [$row_box xMax]} continue
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend held $inst
      break
    }
  }
  if {[llength $held]} {
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
  }
  puts "hold_port_units: $total moves of port-unit cells back into their bands, [llength $held] held in place"
}
