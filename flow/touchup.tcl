# esc touch-up of the last routing violations on the ECO stage's database
source flow/common.tcl
source flow/routing.tcl
source flow/antenna_rounds.tcl

read_stage $flow_build/5_eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
global_routing_resources

# Violations left by the ECO stage's last route
# The same short between u_dc._02515_ and the VDD rail came back after the route and after both
# ECO reroutes of that net (run 020): the router only reroutes, and the pins stay where they are.
# Here a placed cell of the net that lies at the marker moves a few sites along its row, and its
# nets are routed again.
set report $::env(TOUCHUP_DRC)
if {![file exists $report]} { error "touchup: violation report $report not found" }
set markers {}
set channel [open $report r]
set sources {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> names]} { set sources [regexp -all -inline {\S+} $names] }
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list $sources $x0 $y0 $x1 $y1]
  }
}
close $channel
puts "touchup: [llength $markers] violations in $report"

set moved {}
foreach marker $markers {
  lassign $marker sources x0 y0 x1 y1
  foreach source $sources {
    if {![regsub {^net:} $source {} name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [$master isSequential]} continue
      if {[lsearch -exact $moved $inst] >= 0} continue
      set box [$inst getBBox]
      set near [microns 3.0]
      if {[$box xMax] + $near < [microns $x0] || [$box xMin] - $near > [microns $x1]} continue
      if {[$box yMax] + $near < [microns $y0] || [$box yMin] - $near > [microns $y1]} continue
      lappend moved $inst
    }
  }
}
if {[llength $moved] == 0} {
  puts "touchup: no placed cell at a violation"
} else {
  # Every other cell is locked while the legalizer finds each moved cell a new site, the nearest
  # free one to a spot 4, 8 or 12 sites to either side, never its own.
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM} || [lsearch -exact $moved $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
  foreach inst $moved {
    lassign [$inst getLocation] x y
    set placed 0
    foreach sites {4 -4 8 -8 12 -12} {
      $inst setLocation [expr {$x + $sites * [microns 0.46]}] $y
      detailed_placement
      lassign [$inst getLocation] new_x new_y
      if {$new_x != $x || $new_y != $y} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      # a cell with no free site nearby stays where it is, and its nets are routed again all the same
      # (run 023: u_arbiter._07632_)
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      puts "touchup: no other site found for [$inst getName], it stays where it is"
      continue
    }
    $inst setPlacementStatus LOCKED
    puts [format "touchup: %s (%s) moved from %.2f %.2f to %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$new_x / double($units)}] [expr {$new_y / double($units)}]]
  }
  foreach inst $moved { $inst setPlacementStatus PLACED }
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect

  set nets [dict create]
  global_route -start_incremental
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  puts "touchup: [llength $moved] cells at the violations taken up, [dict size $nets] nets routed again"

  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_touchup_drc.rpt -verbose 1
}

# Two-pin nets at a short against a macro, with no cell at the marker
# In run 028 the ECO stage's reroutes left 41 violations, 39 of them shorts of net14693 on met3
# with bank[0]'s SRAM and its supply rings, inside the macro's box at its south-east corner
# (about 1194 to 1228 um, 1254 to 1256 um): the net joins a repeater in the gap between bank[0]
# and bank[1] to one in the band, its global route ran over the macro's corner, and the detailed
# router kept the short through every round. No cell of the net lies at the marker, so the
# moves above do nothing for it. Such a net is routed again within guides along the one of its
# two L-shaped paths, one routing cell wide on li1 to met4, that crosses no macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_nets [dict create]
foreach marker $markers {
  set sources [lindex $marker 0]
  set at_macro 0
  foreach source $sources {
    if {[regsub {^inst:} $source {} name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set at_macro 1 }
    }
  }
  if {!$at_macro} continue
  foreach source $sources {
    if {![regsub {^net:} $source {} name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getITermCount] != 2 || [$net getBTermCount] != 0} continue
    set skip 0
    foreach iterm [$net getITerms] { if {[lsearch -exact $moved [$iterm getInst]] >= 0} { set skip 1 } }
    if {!$skip} { dict set macro_nets $name $net }
  }
}
# Two-pin nets into a pin over the slew limit on the ECO stage's last extraction take the same
# reroute. In run 028, 29 pins at ss were over the limit, most of them the inputs of repeaters
# whose nets the routes had drawn far round (wire14818/A 1.92 ns, on the bank[1] read path that
# missed setup by 0.920 ns; wire14362/A 2.21 ns). The report's lines are pin, limit, slew and
# slack; the SRAM pins, whose limit of 0.04 ns is left to the sign-off's macro-pin list, are not
# counted.
set slew_nets 0
if {$::env(TOUCHUP_ELECTRICAL) ne "none"} {
  if {![file exists $::env(TOUCHUP_ELECTRICAL)]} { error "touchup: electrical report $::env(TOUCHUP_ELECTRICAL) not found" }
  set channel [open $::env(TOUCHUP_ELECTRICAL) r]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (\S+)} $line -> section]} continue
    if {$section ne "slew" || ![regexp {^(\S+)/(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> inst_name pin limit slew slack]} continue
    if {$limit < 0.1} continue
    # the database keeps the brackets of generate blocks escaped
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "touchup: $inst_name of the electrical report not found" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "touchup: $inst_name/$pin of the electrical report not found" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[$net getITermCount] != 2 || [$net getBTermCount] != 0} continue
    if {[dict exists $macro_nets [$net getName]]} continue
    set skip 0
    foreach other [$net getITerms] { if {[lsearch -exact $moved [$other getInst]] >= 0} { set skip 1 } }
    if {$skip} continue
    dict set macro_nets [$net getName] $net
    incr slew_nets
  }
  close $channel
  puts "touchup: $slew_nets two-pin nets into pins over the slew limit on $::env(TOUCHUP_ELECTRICAL)"
}
proc touchup_cell_span {grid value} {
  # the routing cell of the grid (a sorted list of cell origins) that holds value
  set low [lindex $grid 0]
  foreach origin $grid { if {$origin <= $value} { set low $origin } }
  set index [lsearch -exact $grid $low]
  set high [lindex $grid [expr {$index + 1}]]
  if {$high eq ""} { set high [expr {$low + ([lindex $grid 1] - [lindex $grid 0])}] }
  return [list $low $high]
}
proc touchup_crosses {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach macro $boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
  }
  return 0
}
if {[dict size $macro_nets] > 0} {
  global_route -start_incremental
  dict for {name net} $macro_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  set grid [$block getGCellGrid]
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set tech [[$block getDb] getTech]
  set layers [lmap layer_name {li1 met1 met2 met3 met4} {$tech findLayer $layer_name}]
  dict for {name net} $macro_nets {
    lassign [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}] a b
    lassign $a ax ay
    lassign $b bx by
    lassign [touchup_cell_span $grid_x $ax] ax0 ax1
    lassign [touchup_cell_span $grid_y $ay] ay0 ay1
    lassign [touchup_cell_span $grid_x $bx] bx0 bx1
    lassign [touchup_cell_span $grid_y $by] by0 by1
    # first north-south from a, then east-west to b; or first east-west from a, then north-south
    set paths [list \
      [list [list $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]] \
            [list [expr {min($ax0, $bx0)}] $by0 [expr {max($ax1, $bx1)}] $by1]] \
      [list [list [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1] \
            [list $bx0 [expr {min($ay0, $by0)}] $bx1 [expr {max($ay1, $by1)}]]]]
    set chosen ""
    foreach path $paths {
      if {![touchup_crosses [lindex $path 0] $macro_boxes] && ![touchup_crosses [lindex $path 1] $macro_boxes]} {
        set chosen $path
        break
      }
    }
    if {$chosen eq ""} {
      puts "touchup: $name: both L-shaped paths cross a macro, it keeps the global router's guides"
      continue
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach box $chosen {
      lassign $box x0 y0 x1 y1
      foreach layer $layers via_layer [lrange $layers 1 end] {
        if {$via_layer eq ""} { set via_layer $layer }
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $guide setIsConnectedToTerm [expr {[$layer getName] eq "li1"}]
      }
    }
    set sizes {}
    foreach box $chosen {
      lassign $box x0 y0 x1 y1
      lappend sizes [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]
    }
    puts [format "touchup: %s routed again within an L of guides, %.1f x %.1f um and %.1f x %.1f um" $name {*}$sizes]
  }
  puts "touchup: [dict size $macro_nets] two-pin nets at shorts against a macro or over the slew limit routed again"
  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_touchup_drc.rpt -verbose 1
}

# Antenna nets that the ECO stage's rounds left (run 025: two nets on met4 into flash_out flops
# after its third round, and the stage went on without a repair) get further rounds here, each
# as in the ECO stage (diodes at a 10% ratio margin and a reroute of the nets that it changed),
# until none is left or FLOW_TOUCHUP_ANTENNA_ROUNDS (6) rounds have run. Whatever is left is printed
# and judged by the sign-off's antenna check.
set antenna_nets [check_antennas -report_file $flow_build/5_touchup_antennas_0.rpt]
puts "touchup: antenna round 0: $antenna_nets nets over the antenna rule"
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < $::env(FLOW_TOUCHUP_ANTENNA_ROUNDS)} {
  incr antenna_round
  repair_antenna_round $block $antenna_round 1 touchup
  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_touchup_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $flow_build/5_touchup_antennas_$antenna_round.rpt]
  puts "touchup: antenna round $antenna_round: $antenna_nets nets over the antenna rule after routing"
}
file copy -force $flow_build/5_touchup_antennas_$antenna_round.rpt $flow_build/5_touchup_antennas.rpt
if {$antenna_nets > 0} {
  puts "touchup: $antenna_nets nets over the antenna rule left after $antenna_round rounds (5_touchup_antennas.rpt)"
}
stage_done touchup $flow_build/5_touchup.odb
