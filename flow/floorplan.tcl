# esc floorplan: core size, macros, pins, fences, scan flops, SRAM pin drivers, taps and grid
source flow/common.tcl

read_netlist $flow_build/1_synth.v
read_constraints func
set block [ord::get_db_block]

# Outline
# The die is fixed at the RTL freeze outline (2,572.32 x 1,732.64 um), so that a netlist change
# moves utilization, not the die. The core keeps 44 sites and 8 rows of margin on each side.
set site_width 0.46
set row_height 2.72
set die_width 2572.32
set die_height 1732.64
set margin_x [expr {44 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
routing_layers

# Bands, west to east: port strip, flash channel, macro rows around the central band
set port_strip 300.0
set flash_channel 200.0
set edge_channel 40.0
set east_channel 40.0
set macro_gap 60.0
set macro_halo 4.0
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set flash_west [expr {$core_left + $port_strip}]

# Macros
# Each bank turns its port-0 face (din0, dout0, wmask0 and two addr0 pins) toward the central
# band: the north banks as drawn, the south banks mirrored (MX). Port 1 (dout1, clk1 and two addr1
# pins) faces the edge channel. With port 0 toward the edge, the arbiter's port-0 wiring to all six
# macros ran through the gaps between them, and global routing overflowed 4,236 tracks at their
# mouths (run 014); with all six turned, 1,905 (run 015). The mailboxes at the east end keep port 1
# toward the band, as before, since their port-1 read into the arbiter is a half-cycle path that
# lost 0.6 ns round the row's end when turned (run 015).
proc snap {value grid origin direction} {
  set steps [expr {($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $grid}]
}

set banks {}
set mailboxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend banks [$inst getName] }
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend mailboxes [$inst getName] }
  }
}
if {[llength $banks] != 4 || [llength $mailboxes] != 2} {
  error "floorplan: expected 4 process-memory and 2 mailbox macros, found [llength $banks] and [llength $mailboxes]"
}
set banks [lsort -dictionary $banks]
# The write mailbox (master to MCU) sits in the north row, the read mailbox in the south row.
set mailboxes [lsort -dictionary $mailboxes]
if {[regexp -nocase {rd|read} [lindex $mailboxes 0]] || [regexp -nocase {wr|write} [lindex $mailboxes 1]]} {
  set mailboxes [lreverse $mailboxes]
}
set north_row [list [lindex $banks 0] [lindex $banks 1] [lindex $mailboxes 0]]
set south_row [list [lindex $banks 2] [lindex $banks 3] [lindex $mailboxes 1]]

proc place_row {names orient edge_y side} {
  global block core_right east_channel macro_gap site_width row_height core_left core_bottom mailboxes
  set x [expr {$core_right - $east_channel}]
  foreach name [lreverse $names] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set own_orient [expr {$name in $mailboxes ? ($side eq "north" ? "MX" : "R0") : $orient}]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [snap [expr {$x - $width}] $site_width $core_left down]
    if {$side eq "north"} {
      set y [snap [expr {$edge_y - $height}] $row_height $core_bottom down]
    } else {
      set y [snap $edge_y $row_height $core_bottom up]
    }
    $inst setOrient $own_orient
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.2f %.2f" $name $own_orient $x $y]
    set x [expr {$x - $macro_gap}]
  }
  return [expr {$x + $macro_gap}]
}
set north_west [place_row $north_row R0 [expr {$core_top - $edge_channel}] north]
set south_west [place_row $south_row MX [expr {$core_bottom + $edge_channel}] south]
# The flash channel takes what the macro rows leave east of the port strip, up to 200 um.
set flash_east [expr {min($flash_west + $flash_channel, min($north_west, $south_west) - 10.0)}]
if {$flash_east - $flash_west < 150.0} {
  error "floorplan: the macro rows leave [format %.1f [expr {$flash_east - $flash_west}]] um for the flash channel"
}
puts [format "floorplan: flash channel %.2f to %.2f um" $flash_west $flash_east]

# Pins
# West: MII ports in bands, port 0 north. East: register port, latch, SYNC, interrupt and
# rst_core_n in the central band. North and south: the flash bus at equal x in bit order. clk_core
# enters on the north edge above the gap between the two north banks.
proc pin_layer {edge} {
  return [expr {$edge in {west east} ? "met3" : "met2"}]
}

proc place_edge_pins {edge names from to} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size {0.8 0.3} }
      east { set location [list $die_width $position]; set size {0.8 0.3} }
      north { set location [list $position $die_height]; set size {0.28 0.8} }
      south { set location [list $position 0]; set size {0.28 0.8} }
    }
    place_pin -pin_name $name -layer [pin_layer $edge] -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width {low 0}} {
  set bits {}
  for {set i $low} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

set band_height [expr {$core_height / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set band_top [expr {$core_top - $port * $band_height}]
  set names [concat [bus mii${port}_txd 4] mii${port}_tx_en rx_clk$port rst_rx${port}_n \
    [bus mii${port}_rxd 4] mii${port}_rx_dv mii${port}_rx_er]
  place_edge_pins west [lreverse $names] [expr {$band_top - $band_height + 20}] [expr {$band_top - 20}]
}
set middle [expr {$core_bottom + $core_height / 2}]
place_edge_pins west {rst_tx_n tx_clk} [expr {$middle - 15}] [expr {$middle + 15}]

set central_bottom [expr {$core_bottom + $edge_channel + 420.0}]
set central_top [expr {$core_top - $edge_channel - 420.0}]
set east_south [concat latch_in\[1\] latch_in\[0\] sync_out\[1\] sync_out\[0\] irq reg_ack [lreverse [bus reg_rdata 32]]]
set east_north [concat reg_req reg_we [bus reg_addr 16 2] [bus reg_be 4] [bus reg_wdata 32]]
place_edge_pins east $east_south $central_bottom [expr {$middle - 10}]
place_edge_pins east {rst_core_n} [expr {$middle - 10}] [expr {$middle + 10}]
place_edge_pins east $east_north [expr {$middle + 10}] $central_top

# The clk_core H-tree starts at the middle of its sinks, near the core's centre. From the east
# edge the root wire ran 1,320 um along the central band, which global routing drew round to
# 2,630 um (run 030); from the gap it runs straight down, about 890 um. On run 030's placement the
# latest clk_core sink came at 4.397 ns at ss on global-route parasitics with the pin here,
# against 5.012 ns with the pin on the east edge.
set west_bank [[$block findInst [lindex $north_row 0]] getBBox]
set east_bank [[$block findInst [lindex $north_row 1]] getBBox]
set clock_x [expr {([ord::dbu_to_microns [$west_bank xMax]] + [ord::dbu_to_microns [$east_bank xMin]]) / 2}]
place_edge_pins north {clk_core} [expr {$clock_x - 1}] [expr {$clock_x + 1}]
puts [format "floorplan: clk_core pin at %.2f um on the north edge" $clock_x]

place_edge_pins north [bus flash_in 140] [expr {$flash_west + 10}] [expr {$flash_east - 10}]
place_edge_pins south [bus flash_out 140] [expr {$flash_west + 10}] [expr {$flash_east - 10}]
set test_pins [concat test_mode scan_en [bus scan_in 13] [bus scan_out 13]]
place_edge_pins south $test_pins [expr {$flash_east + 20}] [expr {$flash_east + 20 + 5.0 * [llength $test_pins]}]

# Macro channels
# The gaps between macros in a row carry the port 0 wiring from the central band to the edge
# channels, so they keep rows only beside the address pins on the macros' sides, for their
# drivers: global placement would fill them and routing overflow at their mouths. (Soft
# blockages would do the same, but the placer then miscounts the fences.)
proc side_pin_rows {inst} {
  global row_height
  set box [$inst getBBox]
  set rows {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] > [$box xMin] && [$pin xMax] < [$box xMax]} continue
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend rows [list [expr {$y - [microns [expr {4 * $row_height}]]}] [expr {$y + [microns [expr {4 * $row_height}]]}]]
  }
  return $rows
}

proc cut_rows_in {x0 y0 x1 y1 kept} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    set keep 0
    foreach span $kept {
      if {[$box yMin] < [lindex $span 1] && [lindex $span 0] < [$box yMax]} { set keep 1 }
    }
    if {$keep} continue
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_x1 - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

foreach row [list $north_row $south_row] {
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set left [[$block findInst [lindex $row $i]] getBBox]
    set right [[$block findInst [lindex $row [expr {$i + 1}]]] getBBox]
    set kept [concat [side_pin_rows [$block findInst [lindex $row $i]]] \
      [side_pin_rows [$block findInst [lindex $row [expr {$i + 1}]]]]]
    cut_rows_in [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
      [$right xMin] [expr {max([$left yMax], [$right yMax])}] $kept
  }
}

# Taps
# Rows stop a halo short of each macro.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
# Every flop becomes its scan twin now, so that placement sees the final sizes; the twin has
# more pins, so we rebuild each flop under its own name. flow/scan.tcl stitches the chains by
# location after global placement.
set swapped 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} $name -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} { error "floorplan: $name has no scan twin" }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "floorplan: $swapped flops rebuilt as scan flops"

# Flash fence
# The 140 flash flops drive flash_out directly; they get an exclusive column at mid-height,
# so that every bit runs straight from its north pin to its south pin.
set fence_half_height [expr {8 * $row_height}]
set fence [odb::dbRegion_create $block flash_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [microns [expr {$flash_west + 10}]] [microns [expr {$middle - $fence_half_height}]] \
  [microns [expr {$flash_east - 10}]] [microns [expr {$middle + $fence_half_height}]]
set group [odb::dbGroup_create $fence flash_flops]
set flash_flops 0
foreach name [bus flash_out 140] {
  set driver [[[$block findBTerm $name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match "*df*" [[[$driver getInst] getMaster] getName]]} {
    error "floorplan: $name is not driven by a flop"
  }
  $group addInst [$driver getInst]
  incr flash_flops
}
puts "floorplan: $flash_flops flash flops fenced"

# Port bands
# Each port's MACs and both sides of its elastic buffers stay in its band of the port strip.
set port_prefixes {receive transmit rx_reset}
for {set port 0} {$port < 4} {incr port} {
  set band_top [expr {$core_top - $port * $band_height}]
  set region [odb::dbRegion_create $block port${port}_band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [microns $core_left] [microns [expr {$band_top - $band_height}]] \
    [microns [expr {$core_left + $port_strip}]] [microns $band_top]
  set group [odb::dbGroup_create $region port${port}_units]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $port_prefixes {
      if {[string first "$prefix\[$port\]." $name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: $members cells in the port $port band"
}

# East units
# The DC unit, register file, host port and interrupt unit keep to the east end of the central
# band, beside the register port. Left to itself the placer drew the DC unit west over the flash
# channel and the register file after the threads, and the host's read paths crossed the band
# twice (-4.7 ns before repair at global routing, run 007); with this region the trials of run 007
# left 388 tracks of overflow after ten rounds of global routing, against 1,323 without it.
set east_region [odb::dbRegion_create $block east_band]
$east_region setRegionType INCLUSIVE
odb::dbBox_create $east_region [microns [expr {$core_right - 785.0}]] [microns [expr {$central_bottom + 20.0}]] \
  [microns [expr {$core_right - 20.0}]] [microns [expr {$central_top - 20.0}]]
set group [odb::dbGroup_create $east_region east_units]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix {u_dc u_regs u_host u_irq} {
    if {[string first "$prefix." $name] == 0} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "floorplan: $members cells in the east band"

# Port-0 read registers
# Each wrapper registers its port-0 read data at the edge after the read. The data has only the
# half cycle after the falling edge, so each register is set beside its data pin, two rows out
# from the halo, odd bits one row further. They stay put through global placement (small regions
# made the placer diverge) and are then legalized.
set register_count 0
foreach macro [concat $north_row $south_row] {
  set inst [$block findInst $macro]
  set wrapper [string range $macro 0 end-[string length .u_sram]]
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout0\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set register [$block findInst "$wrapper.rdata0\\\[$bit\\\]\$_DFF_P_"]
    if {$register eq "NULL"} continue
    set box [$iterm getBBox]
    set x [snap [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $site_width $core_left down]
    set row [expr {1 + $bit % 2}]
    if {([$box yMin] + [$box yMax]) / 2 > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[snap [ord::dbu_to_microns [expr {[$macro_box yMax]}]] $row_height $core_bottom up] + ($row + 1) * $row_height}]
    } else {
      set y [expr {[snap [ord::dbu_to_microns [expr {[$macro_box yMin]}]] $row_height $core_bottom down] - ($row + 2) * $row_height}]
    }
    $register setLocation [microns $x] [microns $y]
    $register setPlacementStatus FIRM
    incr register_count
  }
}
if {!$register_count} { error "floorplan: no port-0 read register found in the SRAM wrappers" }
puts "floorplan: $register_count port-0 read registers set beside their data pins"

# Port-1 read registers
# The arbiter's port-1 read registers take a macro's read in the half cycle after the falling
# edge, like the port-0 read registers above. Left to the placer they sat in the band, and a
# bank's read, whose port 1 faces the edge channel, crossed the gap on eleven repeaters (-0.920 ns
# at sign-off, run 028). The registers of the four banks and of the read mailbox are set beside
# their dout1 pins in the same way, and have the whole cycle after them to reach the threads.
set register_count 0
foreach macro [concat $banks [lindex $mailboxes 1]] {
  if {[regexp {^bank\\\[(\d)\\\]\.} $macro -> bank]} {
    set prefix "u_arbiter.bank_read\\\[$bank\\\].word"
  } else {
    set prefix "u_arbiter.mailbox_word"
  }
  set inst [$block findInst $macro]
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set register [$block findInst "$prefix\\\[$bit\\\]\$_DFFE_PP_"]
    if {$register eq "NULL"} { error "floorplan: no read register for $macro/dout1\[$bit\]" }
    set box [$iterm getBBox]
    set x [snap [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $site_width $core_left down]
    set row [expr {1 + $bit % 2}]
    if {([$box yMin] + [$box yMax]) / 2 > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[snap [ord::dbu_to_microns [expr {[$macro_box yMax]}]] $row_height $core_bottom up] + ($row + 1) * $row_height}]
    } else {
      set y [expr {[snap [ord::dbu_to_microns [expr {[$macro_box yMin]}]] $row_height $core_bottom down] - ($row + 2) * $row_height}]
    }
    $register setLocation [microns $x] [microns $y]
    $register setPlacementStatus FIRM
    incr register_count
  }
}
if {$register_count != 160} { error "floorplan: $register_count port-1 read registers found, not 160" }
puts "floorplan: $register_count port-1 read registers set beside their data pins"

# SRAM pin drivers
# The macros' Liberty limits address and mask slew to 0.04 ns, which only a strong driver
# right at the pin comes near, so each such pin gets its own buf_8 on the nearest free sites
# outside the halo, on whichever side of the macro the pin sits, where it stays.
set driver_master [$db findMaster sky130_fd_sc_hd__buf_8]
set driver_width [ord::dbu_to_microns [$driver_master getWidth]]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The row orientation at y, if a row spans x0 to x1 there and no cell is in the way
proc free_site {x y width} {
  global row_spans occupied
  set x0 [microns $x]
  set x1 [microns [expr {$x + $width}]]
  set y0 [microns $y]
  if {![dict exists $row_spans $y0]} { return "" }
  set orient ""
  foreach span [dict get $row_spans $y0] {
    lassign $span a b row_orient
    if {$a <= $x0 && $x1 <= $b} { set orient $row_orient }
  }
  if {$orient eq "" || ![dict exists $occupied $y0]} { return $orient }
  foreach span [dict get $occupied $y0] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} { return "" }
  }
  return $orient
}

set drivers 0
foreach macro [concat $north_row $south_row] {
  set inst [$block findInst $macro]
  set macro_box [$inst getBBox]
  lassign [list [ord::dbu_to_microns [$macro_box xMin]] [ord::dbu_to_microns [$macro_box yMin]] \
    [ord::dbu_to_microns [$macro_box xMax]] [ord::dbu_to_microns [$macro_box yMax]]] left bottom right top
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|wmask0)\[} $pin]} continue
    set pin_box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

    # candidate sites just outside the halo on the pin's side, nearest first
    set side [lindex [lsort -real -index 0 [list [list [expr {$pin_x - $left}] west] \
      [list [expr {$right - $pin_x}] east] [list [expr {$pin_y - $bottom}] south] \
      [list [expr {$top - $pin_y}] north]]] 0 1]
    set candidates {}
    for {set step 0} {$step < 8} {incr step} {
      foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        switch $side {
          north {
            set y [expr {[snap [expr {$top + $macro_halo}] $row_height $core_bottom up] + $step * $row_height}]
            set x [snap [expr {$pin_x - $driver_width / 2 + $shift * $driver_width}] $site_width $core_left down]
          }
          south {
            set y [expr {[snap [expr {$bottom - $macro_halo}] $row_height $core_bottom down] - ($step + 1) * $row_height}]
            set x [snap [expr {$pin_x - $driver_width / 2 + $shift * $driver_width}] $site_width $core_left down]
          }
          west {
            set y [expr {[snap $pin_y $row_height $core_bottom down] + $shift * $row_height}]
            set x [snap [expr {$left - $macro_halo - ($step + 1) * $driver_width}] $site_width $core_left down]
          }
          east {
            set y [expr {[snap $pin_y $row_height $core_bottom down] + $shift * $row_height}]
            set x [snap [expr {$right + $macro_halo + $step * $driver_width}] $site_width $core_left up]
          }
        }
        lappend candidates [list [expr {hypot($x + $driver_width / 2 - $pin_x, $y + 1.36 - $pin_y)}] $x $y]
      }
    }
    set placed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      set orient [free_site $x $y $driver_width]
      if {$orient ne ""} {
        set placed 1
        break
      }
    }
    if {!$placed} { error "floorplan: no free site for the driver of $macro/$pin" }

    set net [$iterm getNet]
    set suffix [regsub -all {[\[\]]} $pin {_}]
    set driver [odb::dbInst_create $block $driver_master "sram_pin_driver.${macro}.$suffix"]
    set pin_net [odb::dbNet_create $block "sram_pin.${macro}.$suffix"]
    $iterm disconnect
    $iterm connect $pin_net
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $pin_net
    $driver setOrient $orient
    $driver setLocation [microns $x] [microns $y]
    $driver setPlacementStatus FIRM
    set box [$driver getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    incr drivers
  }
}
puts "floorplan: $drivers SRAM pin drivers placed"

# Power grid
source flow/pdn.tcl

# Feed points for IR analysis: both ends of every met5 strap, on the die edge
set sources [open $flow_build/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire getDX] < [$wire getDY]} continue
      set y [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      lappend points [format {["met5", %.2f, %.2f]} [ord::dbu_to_microns [$wire xMin]] $y]
      lappend points [format {["met5", %.2f, %.2f]} [ord::dbu_to_microns [$wire xMax]] $y]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# The pin nets, not the drivers, are dont_touch: a dont_touch driver would also stop the
# resizer from buffering the net that feeds it.
set_dont_touch [get_nets sram_pin.*]

# Tie cells
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/HI

report_design_area
stage_done floorplan $flow_build/2_floorplan.odb
