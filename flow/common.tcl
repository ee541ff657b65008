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

  # What the legalizer still pushes out is set on the nearest free legal site inside the band,
  # searched row by row inward from where it was clamped, and held there while the legalizer
  # runs again.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![regexp {^(receive|transmit|rx_reset)\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> unit port]} continue
    lassign [lindex $boxes $port] x0 y0 x1 y1
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} continue
    set spot [free_spot $block $inst [list $x0 $y0 $x1 $y1] [list $cx $cy]]
    if {$spot eq ""} { error "hold_port_units: no free site in port $port's band for [$inst getName]" }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  if {[llength $held]} {
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
  }
  puts "hold_port_units: $total moves of port-unit cells back into their bands, [llength $held] held in place"
}

# The free legal site nearest a point, inside a band, for an instance: {x y orient} or empty
proc free_spot {block inst band point} {
  lassign $band x0 y0 x1 y1
  lassign $point px py
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    if {abs([$row_box yMin] - $py) > [microns 30]} continue
    set site [[$row getSite] getWidth]
    set occupied {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$row_box yMin] || [$other_box yMin] >= [$row_box yMax]} continue
      if {[$other_box xMax] <= $px - [microns 40] || [$other_box xMin] >= $px + [microns 40]} continue
      if {$other eq $inst} continue
      # conb_1 keeps a free site on each side (npc.2)
      set pad [expr {[string match *conb_1 [[$other getMaster] getName]] ? $site : 0}]
      lappend occupied [list [expr {[$other_box xMin] - $pad}] [expr {[$other_box xMax] + $pad}]]
    }
    set left [expr {max($x0, [$row_box xMin])}]
    set right [expr {min($x1, [$row_box xMax])}]
    set start [expr {[$row_box xMin] + (($px - [microns 40] - [$row_box xMin]) / $site) * $site}]
    set own_pad [expr {[string match *conb_1 [[$inst getMaster] getName]] ? $site : 0}]
    for {set x [expr {max($start, [$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site)}]} \
        {$x + $width <= $right && $x <= $px + [microns 40]} {incr x $site} {
      set clear 1
      foreach span $occupied {
        if {$x - $own_pad < [lindex $span 1] && [lindex $span 0] < $x + $width + $own_pad} { set clear 0; break }
      }
      if {!$clear} continue
      set distance [expr {abs($x + $width / 2 - $px) + abs([$row_box yMin] + $height / 2 - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x [$row_box yMin] [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}
