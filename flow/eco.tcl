# esc electrical and timing repair on the routed database, then antenna repair
source flow/common.tcl
source flow/routing.tcl

set stage_start [clock seconds]
set step_start $stage_start
proc step_done {name} {
  global stage_start step_start
  set now [clock seconds]
  puts [format "eco: step %s took %d s (%d s into the stage)" $name [expr {$now - $step_start}] [expr {$now - $stage_start}]]
  set step_start $now
}

read_stage $flow_build/5_route.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_routing_resources

# Signal nets with a driver and a load that lack guides or wires
proc open_nets {block} {
  set unguided 0
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[llength [$net getGuides]] == 0} { incr unguided }
    if {[$net getWire] eq "NULL"} { incr unwired }
  }
  return [list $unguided $unwired]
}

# Routed input
# Guides are counted in the database rather than by grt::have_routes. That command loads them into
# the router ahead of -start_incremental, and the resizer's estimates then missed pins of the nets
# that it changed (EST-0026).
lassign [open_nets $block] unguided unwired
if {$unguided} { error "eco: $unguided nets have no global route" }
if {$unwired} { error "eco: $unwired nets have no wires, the database is not routed" }
step_done read

# Cells and connections before repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# Every cell that the repair does not add stays where it is. The legalizer moves FIRM cells (the
# flash flops, the SRAM pin drivers and the port-unit cells), so those are locked as well, and each
# cell gets its own status back from unlock_cells.
proc lock_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM}} continue
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
  return $locked
}
proc unlock_cells {locked} {
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# Antenna repair
# Diodes only, at the gates of the nets that the routing breaks, and only the new diodes may
# move: run 009's single repair after detailed routing moved cells freely, and the reroute went
# from 29,257 markers to 111,151. repair_antennas takes the wires off the nets that it changes.
proc repair_antenna_round {block round} {
  set cells [llength [$block getInsts]]
  set locked [lock_cells $block]
  # the SRAM pin nets take diodes too (flow/antenna.tcl)
  set pin_nets [get_nets sram_pin.*]
  unset_dont_touch $pin_nets
  # Its own reroute of the nets that it changes may end congested, as the global route does;
  # without -allow_congestion the detailed router then refused the guides of a second round
  # (DRT-0352, run 016).
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
  set_dont_touch $pin_nets
  unlock_cells $locked
  global_connect
  puts "eco: antenna round $round: [expr {[llength [$block getInsts]] - $cells}] diodes added"
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# The legalizer must have run once before repair_tie_fanout and repair_antennas place cells;
# with every cell locked it moves nothing.
set locked [lock_cells $block]
detailed_placement
unlock_cells $locked

global_route -start_incremental

# Each detailed-routing call costs about 10 minutes of pin access and 14 of its first round at 4
# threads on run 011's database, so the first antenna round runs on the wires of the routing and
# shares the reroute of the timing repair.
set antenna_nets [check_antennas -report_file $flow_build/5_eco_antennas_0.rpt]
puts "eco: antenna round 0: $antenna_nets nets over the antenna rule"
set antenna_round 0
if {$antenna_nets > 0 && $::env(FLOW_ECO_ANTENNA_ROUNDS) > 0} {
  incr antenna_round
  repair_antenna_round $block $antenna_round
}
step_done antennas

# Constant nets fed through buffers, which repair_design skips. flow/constant_nets.tcl ends with
# repair_tie_fanout, which takes out every tie cell and puts new ones in: in run 016, with no
# buffer to take out, it replaced all 1,973 tie cells, and their 5,700 nets went to the reroute
# (22,300 violations in its first round). It runs here only where a tie cell feeds a buffer or
# drives more than one load.
set constant_work 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} { lappend loads $load }
    }
    if {[llength $loads] > 1} { incr constant_work; continue }
    # a buffer that flow/constant_nets.tcl would take out (the SRAM pin drivers stay)
    foreach load $loads {
      set buffer [$load getInst]
      if {![regexp {__(clk)?buf_} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} continue
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL" || [$output isDoNotTouch] || [$output getBTermCount] > 0} continue
      incr constant_work
    }
  }
}
puts "eco: $constant_work tie outputs drive a buffer or more than one load"
if {$constant_work > 0} { source flow/constant_nets.tcl }
step_done constant_nets

# Parasitics for repair
# Placement estimates first, then the routed database's SPEF (flow/eco_extract.tcl) over them: a net
# that the resizer changes gets a fresh estimate, and every other net keeps its extracted
# parasitics. With the SPEF alone, the new nets had none at all. The SPEF still holds the nets and
# pins that the diodes and the constant nets changed, which read_spef reports one by one; those
# nets keep their estimates.
estimate_parasitics -placement
foreach id {1648 1650 1651} { suppress_message STA $id }
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/5_eco_before_$corner.spef
}
foreach id {1648 1650 1651} { unsuppress_message STA $id }
step_done parasitics

# Electrical repair
# Without the case values, as at global routing, so that the scan enable tree is repaired too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
step_done repair_design

# Setup repair only sizes cells and swaps pins. The buffering moves build their trees from the
# global routes, which the router reads back from the guides of the routed database; those trees
# reached only the pins in the driver's own routing cell (RSZ-0074), and buffer removal crashed
# on them (signal 11 in estimateSlewsAfterBufferRemoval).
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence sizeup,swap
step_done repair_setup

# Hold keeps 0.1 ns of margin, as at global routing, for the routing of the new buffers.
repair_timing -hold -hold_margin 0.1
step_done repair_hold

# Only new and resized cells may move: the others, the flash flops and port-unit cells among
# them, are locked through legalization. Tie cells stay movable, since the legalizer keeps the
# padding of movable cells only: with them locked, two tie cells ended up beside a new or resized
# cell within their padding and check_placement failed (DPL-0033, run 016's routed database).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || ![dict exists $cells_before $name]} continue
  if {[string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked [list $inst $status]
}
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect
step_done legalize

# Touched nets
# A net is routed again when its pins changed or one of its cells was added, resized or moved.
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    incr resized
  } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# Some of the router's own wires that carry extension points are not read back whole: with them in
# place, a trial reroute of ten nets stopped at a pin of such a net (DRT-1231, no access point), and
# after extraction the router had stopped on them with DRT-1010. Those nets are routed again too.
set extended 0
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The global route of this floorplan ends with overflow, so the reroute may end congested too and
# the detailed router resolves what is left.
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_eco_congestion.rpt
lassign [open_nets $block] unguided unwired
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed;\
  [dict size $touched] nets touched ($extended with extension points), $unwired nets without wires to route"
step_done global_route

# Routing of the touched nets
detailed_route -droute_end_iter $::env(FLOW_ECO_ROUNDS) \
  -output_drc $flow_build/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
step_done detailed_route

# Further antenna rounds, each with a reroute, until no net is left or FLOW_ECO_ANTENNA_ROUNDS
# rounds have run
set antenna_nets [check_antennas -report_file $flow_build/5_eco_antennas_$antenna_round.rpt]
puts "eco: antenna round $antenna_round: $antenna_nets nets over the antenna rule after routing"
step_done check_antennas
while {$antenna_nets > 0 && $antenna_round < $::env(FLOW_ECO_ANTENNA_ROUNDS)} {
  incr antenna_round
  repair_antenna_round $block $antenna_round
  detailed_route -droute_end_iter $::env(FLOW_ECO_ROUNDS) \
    -output_drc $flow_build/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  set antenna_nets [check_antennas -report_file $flow_build/5_eco_antennas_$antenna_round.rpt]
  puts "eco: antenna round $antenna_round: $antenna_nets nets over the antenna rule after routing"
  step_done antenna_round_$antenna_round
}
file copy -force $flow_build/5_eco_antennas_$antenna_round.rpt $flow_build/5_eco_antennas.rpt

lassign [open_nets $block] unguided unwired
if {$unwired} { error "eco: $unwired nets have no wires" }
stage_done eco $flow_build/5_eco.odb

