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

# Antenna nets that the ECO stage's rounds left (run 025: two nets on met4 into flash_out flops
# after its third round, and the stage went on without a repair) get further rounds here, each
# as in the ECO stage (diodes at a 10% ratio margin and a reroute of the nets that it changed),
# until none is left or FLOW_TOUCHUP_ANTENNA_ROUNDS rounds have run. Whatever is left is printed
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
