# esc last setup repair on the routed database: cells of the failing paths sized up
#
# The drive stage's last extraction of run 035 had setup at -0.11 ns at ss (TNS -0.70 ns, 37
# endpoints within a 0.05 ns margin): the threads' register read into u_regs.treg_rdata_units_q
# through an or4_1 of 1.44 ns, the DC unit's SYNC1 time, the arbiter's write buffer 3 and
# thread[3]'s tx_entry. Sizing keeps every net and every pin, so each net keeps its extracted
# parasitics and only the nets of the resized cells and of the cells that the legalizer moved are
# routed again. Buffering is left out for the reason given in flow/eco.tcl. Pin swaps are left out
# too: on run 035's drive database, sizing with swaps read +0.06 ns on the drive stage's SPEF, but
# the next extraction read -0.24 ns (run 036). Swaps on the register read's nor4_4 and or4_4 had
# moved u_regs._1610_ from pin D to A and u_regs._1621_ from D to C, and those arcs took 0.23 and
# 0.13 ns more; the SPEF's parasitics are read against the pins that they were extracted for.
source flow/common.tcl
source flow/routing.tcl
source flow/antenna_rounds.tcl
source flow/eco_guides.tcl

read_stage $flow_build/5_drive.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_routing_resources

# Each cell's master, place and connections before repair
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $pins
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# The incremental global route starts ahead of the changes, as in the ECO stage: the resizer's
# swap of a master calls back into the global router, which stopped with signal 11 in
# GlobalRouter::addDirtyNet when it had not been started (trial on run 035's drive database).
set guides_before [eco_guides_snapshot $block]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# Placement estimates under the drive stage's SPEF, as in the ECO stage; no net changes before the
# SPEF is read, so every net has its extracted parasitics.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/5_drive_after_$corner.spef
}
puts "size: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup
puts "size: after repair, on the drive stage's parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min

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

# Nets of the resized and moved cells (and of any cell whose pins changed, which no move here
# does), and nets with the router's extension points
# (flow/eco.tcl), are routed again from a fresh global route; a new guide that detours takes the
# old ones back.
set touched [dict create]
set resized 0
set moved 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { error "size: [$inst getName] was added" }
  lassign [dict get $cells_before $name] master location pins
  lassign [cell_state $inst] master_now location_now pins_now
  if {$master ne $master_now} {
    incr resized
  } elseif {$location ne $location_now} {
    incr moved
  } elseif {$pins ne $pins_now} {
    incr swapped
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} { error "size: cells were removed" }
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
puts "size: $resized cells resized, $swapped with pins swapped, $moved other cells moved;\
  [dict size $touched] nets to route again ($extended with extension points)"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_size_congestion.rpt
if {[dict size $touched]} {
  eco_guides_restore $block $guides_before $touched $flow_build/5_size_guides.rpt
  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_size_drc.rpt -verbose 1
} else {
  file copy -force $flow_build/5_drive_drc.rpt $flow_build/5_size_drc.rpt
}

# Antenna rounds on what the reroute changed, as in the drive stage
set antenna_round 0
set antenna_nets [check_antennas -report_file $flow_build/5_size_antennas_0.rpt]
puts "size: antenna round 0: $antenna_nets nets over the antenna rule"
while {$antenna_nets > 0 && $antenna_round < $::env(FLOW_TOUCHUP_ANTENNA_ROUNDS)} {
  incr antenna_round
  set guides_before [eco_guides_snapshot $block]
  repair_antenna_round $block $antenna_round 1 size
  set antenna_rerouted [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      dict set antenna_rerouted [$net getName] $net
    }
  }
  eco_guides_restore $block $guides_before $antenna_rerouted $flow_build/5_size_guides_antenna_$antenna_round.rpt
  detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $flow_build/5_size_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $flow_build/5_size_antennas_$antenna_round.rpt]
  puts "size: antenna round $antenna_round: $antenna_nets nets over the antenna rule after routing"
}
file copy -force $flow_build/5_size_antennas_$antenna_round.rpt $flow_build/5_size_antennas.rpt

# Every signal net with a driver and a load has wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "size: $unrouted nets have no wires" }

stage_done size $flow_build/5_size.odb
