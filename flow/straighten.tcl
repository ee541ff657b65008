# esc repeater chains on the near-critical paths, put back on the line between their ends
source flow/common.tcl
source flow/routing.tcl
source flow/antenna_rounds.tcl
source flow/eco_guides.tcl

read_stage $flow_build/5_touchup.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_routing_resources
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/5_straighten_before_$corner.spef
}

# The repair at global routing buffers a long net along its global route, and where that route
# went round the congested band the repeaters stand on the detour. In run 031, thread[3]'s
# stage6_valid reached its OR gate 938 um away through four buf_16 placed over 2,998 um, down to
# the south edge and back, and the gate's output came back through five more over 3,213 um: those
# two chains took 4.6 of the worst path's 11.0 ns. Such a chain is taken up when its cells lie on a
# path of more than 1.5 times, and 300 um more than, the distance between its ends. Its first
# repeater goes next to the driver, any others evenly on to the load, one for each 600 um, and the
# rest are removed.
set straighten_slack 0.1
set straighten_ratio 1.5
set straighten_extra 300.0
set straighten_spacing 600.0
set straighten_lead 20.0

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_repeater {inst} {
  set name [$inst getName]
  if {[string match clock_* $name] || [string match useful_skew_* $name]} { return 0 }
  if {[$inst getPlacementStatus] ni {PLACED}} { return 0 }
  regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
proc is_diode {inst} {
  string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend loads $iterm }
  }
  return $loads
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
proc segment_crosses {a b boxes} {
  # an axis-parallel segment against the boxes
  lassign $a ax ay
  lassign $b bx by
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
  }
  return 0
}
# A point at the given length along the L from a through corner to b
proc along {a corner b length} {
  set first [distance $a $corner]
  if {$length <= $first} {
    set from $a
    set to $corner
  } else {
    set from $corner
    set to $b
    set length [expr {$length - $first}]
  }
  set span [distance $from $to]
  if {$span == 0} { return $from }
  set fraction [expr {$length / double($span)}]
  list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}] \
    [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]
}

# Chains on the near-critical paths, up to 20 to each endpoint, since a path that shares the
# endpoint may be next once the worst one is mended
set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 20 \
  -slack_max $straighten_slack -sort_by_slack -scenes ss]
puts "straighten: [llength $path_ends] paths within $straighten_slack ns of failing at ss"
set chains {}
foreach path_end $path_ends {
  # data cells from the startpoint to the endpoint; the path lists its pins from the endpoint back
  # through the launch clock
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set sta_inst [$pin instance]
    set inst [expr {$sta_inst eq "" ? "NULL" : [sta::sta_to_db_inst $sta_inst]}]
    if {$inst eq "NULL"} {
      set cells {}
      continue
    }
    if {[[$inst getMaster] isSequential] && [$pin port_name] in {CLK GATE}} {
      set cells {}
    }
    if {[lindex $cells end] ne $inst} { lappend cells $inst }
  }

  set run {}
  set before ""
  foreach inst $cells {
    if {$before ne "" && [is_repeater $inst]} {
      lappend run [$inst getName]
      continue
    }
    if {[llength $run] && $before ne ""} {
      lappend chains [list [$before getName] $run [$inst getName]]
    }
    set run {}
    set before $inst
  }
}

set straightened 0
set removed 0
set moved {}
set touched [dict create]
set guides_before [eco_guides_snapshot $block]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental
set taken [dict create]
foreach chain $chains {
  # a chain that shares a repeater with one taken up before is left
  lassign $chain driver_name run_names load_name
  set shared 0
  foreach name $run_names { if {[dict exists $taken $name]} { set shared 1 } }
  if {$shared} continue
  set driver [$block findInst $driver_name]
  set load [$block findInst $load_name]
  set run [lmap name $run_names {$block findInst $name}]
  # every repeater but the last drives only the next one, and the last one's loads lie within
  # 100 um of the path's load, which stands for them all; otherwise the chain ends one earlier
  set ok 1
  foreach repeater [lrange $run 0 end-1] next [lrange $run 1 end] {
    set loads [net_loads [output_net $repeater]]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $next} { set ok 0 }
  }
  if {!$ok} continue
  set last [lindex $run end]
  foreach iterm [net_loads [output_net $last]] {
    if {[distance [center [$iterm getInst]] [center $load]] > [microns 100]} {
      set load $last
      set run [lrange $run 0 end-1]
      break
    }
  }
  if {[llength $run] == 0} continue

  set start [center $driver]
  set end [center $load]
  set length 0.0
  set previous $start
  foreach repeater $run {
    set length [expr {$length + [distance $previous [center $repeater]]}]
    set previous [center $repeater]
  }
  set length [expr {($length + [distance $previous $end]) / $units}]
  set direct [expr {[distance $start $end] / double($units)}]
  if {$length <= $straighten_ratio * $direct || $length - $direct <= $straighten_extra} continue

  # an L from the driver to the load that crosses no macro, horizontal leg first if both do
  set route ""
  foreach corner [list [list [lindex $end 0] [lindex $start 1]] [list [lindex $start 0] [lindex $end 1]]] {
    if {![segment_crosses $start $corner $macro_boxes] && ![segment_crosses $corner $end $macro_boxes]} {
      set route $corner
      break
    }
  }
  if {$route eq ""} {
    puts [format "straighten: %d repeaters from %s to %s, %.0f um for %.0f um, left: every L crosses a macro" \
      [llength $run] [$driver getName] [$load getName] $length $direct]
    continue
  }

  foreach name $run_names { dict set taken $name 1 }
  set keep [expr {max(1, min([llength $run], int(ceil($direct / $straighten_spacing)) - 1))}]
  set drop [expr {[llength $run] - $keep}]
  set kept [lrange $run $drop end]
  if {$drop > 0} {
    # the first kept repeater takes the first removed one's input net
    set input_net [[input_iterm [lindex $run 0]] getNet]
    set first_input [input_iterm [lindex $kept 0]]
    $first_input disconnect
    set nets [lmap repeater [lrange $run 0 [expr {$drop - 1}]] {output_net $repeater}]
    foreach repeater [lrange $run 0 [expr {$drop - 1}]] {
      odb::dbInst_destroy $repeater
      incr removed
    }
    foreach net $nets {
      foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $net
    }
    $first_input connect $input_net
  }

  # first kept repeater beside the driver, the others evenly on to the load
  set total [distance $start $end]
  set lead [expr {min([microns $straighten_lead], $total / 10.0)}]
  set index 0
  foreach repeater $kept {
    set at [expr {$lead + ($total - $lead) * $index / double($keep)}]
    lassign [along $start $route $end $at] x y
    set master [$repeater getMaster]
    if {[regexp {^sky130_fd_sc_hd__buf_(\d+)$} [$master getName] -> size] && $size < 16} {
      set stronger [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
      $repeater swapMaster $stronger
      set master $stronger
    }
    $repeater setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    lappend moved $repeater
    incr index
  }
  puts [format "straighten: %d repeaters from %s to %s on %.0f um for %.0f um between them; %d kept, %d removed" \
    [llength $run] [$driver getName] [$load getName] $length $direct $keep $drop]
  incr straightened
}
puts "straighten: $straightened chains put back on their line, $removed repeaters removed, [llength $moved] moved"

# Only the moved repeaters are legalized
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || [lsearch -exact $moved $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked [list $inst $status]
}
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect
foreach repeater $moved {
  lassign [$repeater getLocation] x y
  puts [format "straighten: %s (%s) at %.1f %.1f um" [$repeater getName] [[$repeater getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# Nets of the moved repeaters, and nets with the router's extension points (flow/eco.tcl), are
# routed again. A two-pin net among the first is routed within guides along an L that crosses
# no macro, as in the touch-up stage.
foreach repeater $moved {
  foreach iterm [$repeater getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set chain_nets [dict keys $touched]

# The antenna diodes of these nets stand along their old routes; the antenna rounds below put in
# what the new routes need.
set diodes 0
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes
    }
  }
}
puts "straighten: $diodes antenna diodes taken off the nets of the moved repeaters"

# The antenna repair names each new diode ANTENNA_ and the count of diodes plus one, and stopped
# with signal 11 (RepairAntennas::setDiodeLoc) when that name was taken. The diodes above the
# count take the names that the removed ones freed, so that they run from 1 to the count again.
set numbers [dict create]
foreach inst [$block getInsts] {
  if {[is_diode $inst] && [regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { dict set numbers $number $inst }
}
set count [dict size $numbers]
set free {}
for {set number 1} {$number <= $count} {incr number} {
  if {![dict exists $numbers $number]} { lappend free $number }
}
set renamed 0
foreach number [lsort -integer [dict keys $numbers]] {
  if {$number <= $count} continue
  set name ANTENNA_[lindex $free $renamed]
  if {![[dict get $numbers $number] rename $name]} { error "straighten: ANTENNA_$number could not take the name $name" }
  incr renamed
}
puts "straighten: $renamed antenna diodes renamed, names ANTENNA_1 to ANTENNA_$count"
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
puts "straighten: [llength $chain_nets] nets of the moved repeaters and $extended with extension points to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_straighten_congestion.rpt

proc cell_span {grid value} {
  set low [lindex $grid 0]
  foreach origin $grid { if {$origin <= $value} { set low $origin } }
  set index [lsearch -exact $grid $low]
  set high [lindex $grid [expr {$index + 1}]]
  if {$high eq ""} { set high [expr {$low + ([lindex $grid 1] - [lindex $grid 0])}] }
  return [list $low $high]
}
if {[dict size $touched]} {
  eco_guides_restore $block $guides_before $touched $flow_build/5_straighten_guides.rpt
  set grid [$block getGCellGrid]
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set tech [[$block getDb] getTech]
  set layers [lmap layer_name {li1 met1 met2 met3 met4} {$tech findLayer $layer_name}]
  set l_guided 0
  foreach name $chain_nets {
    set net [$block findNet $name]
    if {[$net getITermCount] != 2 || [$net getBTermCount] != 0} continue
    lassign [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}] a b
    lassign [cell_span $grid_x [lindex $a 0]] ax0 ax1
    lassign [cell_span $grid_y [lindex $a 1]] ay0 ay1
    lassign [cell_span $grid_x [lindex $b 0]] bx0 bx1
    lassign [cell_span $grid_y [lindex $b 1]] by0 by1
    set paths [list \
      [list [list $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]] \
            [list [expr {min($ax0, $bx0)}] $by0 [expr {max($ax1, $bx1)}] $by1]] \
      [list [list [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1] \
            [list $bx0 [expr {min($ay0, $by0)}] $bx1 [expr {max($ay1, $by1)}]]]]
    set chosen ""
    foreach path $paths {
      set clear 1
      foreach box $path {
        lassign $box x0 y0 x1 y1
        if {[segment_crosses [list $x0 $y0] [list $x1 $y1] $macro_boxes]} { set clear 0 }
      }
      if {$clear} {
        set chosen $path
        break
      }
    }
    if {$chosen eq ""} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach box $chosen {
      lassign $box x0 y0 x1 y1
      foreach layer $layers via_layer [lrange $layers 1 end] {
        if {$via_layer eq ""} { set via_layer $layer }
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $guide setIsConnectedToTerm [expr {[$layer getName] eq "li1"}]
      }
    }
    incr l_guided
  }
  puts "straighten: $l_guided two-pin nets of the chains within L-shaped guides"
  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_straighten_drc.rpt -verbose 1
} else {
  file copy -force $flow_build/5_touchup_drc.rpt $flow_build/5_straighten_drc.rpt
}

# Antenna nets are left to the drive stage's rounds.
set antenna_nets [check_antennas -report_file $flow_build/5_straighten_antennas.rpt]
puts "straighten: $antenna_nets nets over the antenna rule, left to the drive stage"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "straighten: [$net getName] has no wires, [llength [$net getGuides]] guides"
    incr unrouted
  }
}
if {$unrouted} { error "straighten: $unrouted nets have no wires" }

stage_done straighten $flow_build/5_straighten.odb
