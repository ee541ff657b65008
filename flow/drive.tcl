# esc last electrical repair on the routed database: stronger drivers for the nets over the slew limit
source flow/common.tcl
source flow/routing.tcl
source flow/antenna_rounds.tcl
source flow/eco_guides.tcl

read_stage $flow_build/5_straighten.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_routing_resources
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/5_drive_before_$corner.spef
}

# Nets over the slew limit
# The ECO stage's repair plans on placement estimates for the nets that it changes, so a buffer
# that it puts on a wire that the router then draws round a macro is too weak for it. In run 030,
# 43 pins at ss stayed over the limit on ten nets: four buf_8 repeaters from the port-1 read
# registers in the north edge channel ran 1.4 mm round bank[0] to the arbiter for 0.49 mm between
# their pins, at up to 1.02 ns of slew, and an sdfrtp_1 and an input buf_6 drove 6 and 54 pins.
# Each such net's driver is swapped for the strongest cell of its kind, which keeps the net and its
# route. The report's lines are pin, limit, slew and slack; the SRAM pins' 0.04 ns limit is left
# to the sign-off's macro-pin list.
set report $flow_build/5_drive_before_electrical.rpt
if {![file exists $report]} { error "drive: electrical report $report not found" }
set nets [dict create]
set channel [open $report r]
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^max (\S+)} $line -> section]} continue
  if {$section ne "slew" || ![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
  if {$limit < 0.1} continue
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} { error "drive: $pin of the electrical report not found" }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} continue
  dict set nets [$db_net getName] $net
}
close $channel
puts "drive: [dict size $nets] nets over the slew limit in $report"

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The incremental global route starts ahead of the changes, so that it sees the new cells' nets,
# as in the ECO stage.
set guides_before [eco_guides_snapshot $block]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# A net that the half-way rule below leaves, with many loads or near ones, may still run far
# round a macro, as run 031's fanout_net_1512 did from the north edge of bank[2] to four loads in
# the channel under it (0.94 ns of slew there). Its route is split half way to the farthest load:
# the guides' boxes form a graph, joined where they touch, and the loads beyond the middle box get
# a buf_16 in it. Nothing is split when that box lies within 200 um of the driver along the route.
proc box_center {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
proc box_of {boxes x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
proc route_split {net driver loads} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  set count [llength $boxes]
  if {$count == 0} { return "" }
  set centers [lmap box $boxes {box_center $box}]

  # shortest paths from the driver's box
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found x y }
  }
  set source [box_of $boxes $x $y]
  set cost [lrepeat $count -1]
  set parent [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset cost $source 0
  while 1 {
    set node -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $done $index] || [lindex $cost $index] < 0} continue
      if {$node < 0 || [lindex $cost $index] < [lindex $cost $node]} { set node $index }
    }
    if {$node < 0} break
    lset done $node 1
    lassign [lindex $boxes $node] x0 y0 x1 y1
    lassign [lindex $centers $node] cx cy
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $done $index]} continue
      lassign [lindex $boxes $index] ox0 oy0 ox1 oy1
      if {$ox0 > $x1 || $ox1 < $x0 || $oy0 > $y1 || $oy1 < $y0} continue
      lassign [lindex $centers $index] ox oy
      set next [expr {[lindex $cost $node] + abs($ox - $cx) + abs($oy - $cy)}]
      if {[lindex $cost $index] < 0 || $next < [lindex $cost $index]} {
        lset cost $index $next
        lset parent $index $node
      }
    }
  }

  # the farthest load, and the box half way to it
  set far -1
  set load_nodes {}
  foreach load $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    lassign [[$inst findITerm [get_property $load lib_pin_name]] getAvgXY] found x y
    set node [box_of $boxes $x $y]
    lappend load_nodes $node
    if {[lindex $cost $node] < 0} { return "" }
    if {$far < 0 || [lindex $cost $node] > [lindex $cost $far]} { set far $node }
  }
  set middle $far
  while {[lindex $parent $middle] >= 0 && [lindex $cost $middle] > [lindex $cost $far] / 2} {
    set middle [lindex $parent $middle]
  }
  if {[lindex $cost $middle] < 200 * $units} { return "" }

  # loads whose path from the driver passes the middle box
  set far_loads {}
  foreach load $loads node $load_nodes {
    while {$node >= 0 && $node != $middle} { set node [lindex $parent $node] }
    if {$node == $middle} { lappend far_loads $load }
  }
  if {[llength $far_loads] == 0} { return "" }
  lassign [lindex $centers $middle] x y
  return [list [list [expr {$x / double($units)}] [expr {$y / double($units)}]] $far_loads]
}

set resized 0
set strongest 0
set buffered 0
dict for {name net} $nets {
  set driver_pin [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver_pin] != 1} {
    puts "drive: $name has no cell driving it, left"
    continue
  }
  set cell [get_cells -of_objects $driver_pin]
  set driver [sta::sta_to_db_inst $cell]
  set master [[$driver getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> kind size]} {
    puts "drive: $name: driver [$driver getName] ($master) has no drive strength in its name, left"
    continue
  }
  set best ""
  set best_size $size
  foreach lib_cell [get_lib_cells -quiet */${kind}_*] {
    if {![regexp "^${kind}_(\\d+)\$" [get_name $lib_cell] -> other]} continue
    if {[get_property $lib_cell dont_use]} continue
    if {$other > $best_size} {
      set best $lib_cell
      set best_size $other
    }
  }
  if {$best eq ""} {
    # A net whose driver is the strongest of its kind gets a buf_16 half way to its loads, when
    # they are few and at least 200 um away.
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [$driver getLocation] x y
    set xs 0.0
    set ys 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
      set xs [expr {$xs + $lx}]
      set ys [expr {$ys + $ly}]
    }
    set units [$block getDbUnitsPerMicron]
    set load_x [expr {$xs / [llength $loads]}]
    set load_y [expr {$ys / [llength $loads]}]
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / $units}]
    if {[llength $loads] > 4 || $distance < 200} {
      set split [route_split [sta::sta_to_db_net $net] $driver $loads]
      if {$split ne ""} {
        lassign $split location far_loads
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $net -load_pins $far_loads \
          -buffer_name drive_buffer_$buffered -net_name drive_buffer_$buffered -location $location
        puts [format "drive: %s: driver %s is %s, the strongest of its kind; a buf_16 at %.1f %.1f um, half way along the route to the farthest load, takes %d of its %d loads" \
          $name [$driver getName] $master {*}$location [llength $far_loads] [llength $loads]]
        incr buffered
        continue
      }
      puts [format "drive: %s: driver %s is %s, the strongest of its kind, with %d loads %.0f um away, left" \
        $name [$driver getName] $master [llength $loads] $distance]
      incr strongest
      continue
    }
    set location [list [expr {($x + $load_x) / 2.0 / $units}] [expr {($y + $load_y) / 2.0 / $units}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $net -load_pins $loads \
      -buffer_name drive_buffer_$buffered -net_name drive_buffer_$buffered -location $location
    puts [format "drive: %s: driver %s is %s, the strongest of its kind; a buf_16 at %.1f %.1f um" \
      $name [$driver getName] $master {*}$location]
    incr buffered
    continue
  }
  replace_cell $cell $best
  puts "drive: $name: driver [$driver getName] from $master to [get_name $best]"
  incr resized
}

# Only the resized cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked [list $inst $status]
}
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect

# Nets of the resized cells, and nets with the router's extension points (flow/eco.tcl), are
# routed again from a fresh global route; a new guide that detours takes the old ones back.
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] eq [[$inst getMaster] getName] && [lindex $before 1] eq [$inst getLocation]} continue
  if {[lindex $before 0] eq [[$inst getMaster] getName]} { incr moved }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set extended 0
if {[dict size $touched]} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        dict set touched [$net getName] $net
        incr extended
        break
      }
    }
  }
}
puts "drive: $resized drivers resized, $buffered nets buffered, $strongest left, $moved other cells moved;\
  [dict size $touched] nets to route again ($extended with extension points)"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_drive_congestion.rpt
if {[dict size $touched]} {
  eco_guides_restore $block $guides_before $touched $flow_build/5_drive_guides.rpt
  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_drive_drc.rpt -verbose 1
} else {
  file copy -force $flow_build/5_straighten_drc.rpt $flow_build/5_drive_drc.rpt
}

# Antenna rounds on what the reroute changed, as in the touch-up stage
set antenna_round 0
set antenna_nets [check_antennas -report_file $flow_build/5_drive_antennas_0.rpt]
puts "drive: antenna round 0: $antenna_nets nets over the antenna rule"
while {$antenna_nets > 0 && $antenna_round < $::env(FLOW_TOUCHUP_ANTENNA_ROUNDS)} {
  incr antenna_round
  set guides_before [eco_guides_snapshot $block]
  repair_antenna_round $block $antenna_round 1 drive
  set antenna_rerouted [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      dict set antenna_rerouted [$net getName] $net
    }
  }
  eco_guides_restore $block $guides_before $antenna_rerouted $flow_build/5_drive_guides_antenna_$antenna_round.rpt
  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_drive_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $flow_build/5_drive_antennas_$antenna_round.rpt]
  puts "drive: antenna round $antenna_round: $antenna_nets nets over the antenna rule after routing"
}
file copy -force $flow_build/5_drive_antennas_$antenna_round.rpt $flow_build/5_drive_antennas.rpt

# Every signal net with a driver and a load has wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { puts "drive: [$net getName] has no wires, [llength [$net getGuides]] guides" }
  }
  error "drive: $unrouted nets have no wires"
}

stage_done drive $flow_build/5_drive.odb
