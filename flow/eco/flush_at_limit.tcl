# Functional ECO on the routed database: the write-back at the processing limit
#
# The RTL (dg_thread, the stage-4 register) has
#   mem_flush <= abort | (stage3_valid & (stage3_wkc_low | stage3_eof | ~parse));
# where the layout was built from the same line without the term ~parse (the RTL with
# flow/eco/flush_at_limit.base.patch applied). In each of the four threads the netlist of that
# layout drives the D pin of the flop mem_flush with the old expression. The script puts
#   new_D = old_D | (stage3_valid & ~parse)
# in front of that pin: an and2b_1 (A_N from the flop parse, B from the flop stage3_valid) and an
# or2_1 (the old D net and the and2b's output). No flop is added or removed. The new cells are
# legalized with every other cell locked and the nets whose pins changed are routed again.
# flow/flow.mk runs it as the patch stage, between the detailed route and the ECO stage, with
# PATCH_IN, PATCH_OUT and PATCH_DRC set.
source flow/common.tcl
source flow/routing.tcl
source flow/antenna_rounds.tcl
source flow/eco_guides.tcl

foreach name {PATCH_IN PATCH_OUT PATCH_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "patch: $name is not set" }
}
read_stage $::env(PATCH_IN)
set block [ord::get_db_block]
global_routing_resources

# The one flop of a thread whose name starts with the register's name and a '$'
proc thread_flop {block thread register} {
  set prefix "thread\\\[$thread\\\].u_thread.${register}\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "patch: [llength $found] flops named $prefix*, one expected" }
  set inst [lindex $found 0]
  if {![[$inst getMaster] isSequential]} { error "patch: [$inst getName] is not a flop" }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "patch: [$inst getName]/$pin is not connected" }
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The legalizer must have run once before it places new cells; with every cell locked it moves
# nothing (as in flow/eco.tcl).
set locked [lock_cells $block]
detailed_placement
unlock_cells $locked

# Guides of the routed database, which a rerouted net takes back where its new ones make a
# detour (flow/eco_guides.tcl), and no layer adjustment for the reroute (flow/eco.tcl)
set guides_before [eco_guides_snapshot $block]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

set and2b [[ord::get_db] findMaster sky130_fd_sc_hd__and2b_1]
set or2 [[ord::get_db] findMaster sky130_fd_sc_hd__or2_1]
if {$and2b eq "NULL" || $or2 eq "NULL"} { error "patch: and2b_1 or or2_1 not in the library" }

set touched [dict create]
set added {}
foreach thread {0 1 2 3} {
  set flush [thread_flop $block $thread mem_flush]
  set parse [thread_flop $block $thread parse]
  set valid [thread_flop $block $thread stage3_valid]
  set prefix [string range [$flush getName] 0 [expr {[string first "mem_flush\$" [$flush getName]] - 1}]]
  set parse_net [pin_net $parse Q]
  set valid_net [pin_net $valid Q]
  set d_iterm [$flush findITerm D]
  set old_net [pin_net $flush D]
  foreach net [list $parse_net $valid_net $old_net] { dict set touched [$net getName] $net }

  set stopped_net [odb::dbNet_create $block "${prefix}flush_stopped"]
  set d_net [odb::dbNet_create $block "${prefix}flush_next"]
  if {$stopped_net eq "NULL" || $d_net eq "NULL"} { error "patch: net names under $prefix are taken" }
  set gate [odb::dbInst_create $block $and2b "${prefix}flush_stopped_and"]
  set join [odb::dbInst_create $block $or2 "${prefix}flush_next_or"]
  if {$gate eq "NULL" || $join eq "NULL"} { error "patch: instance names under $prefix are taken" }

  # stage3_valid & ~parse
  [$gate findITerm A_N] connect $parse_net
  [$gate findITerm B] connect $valid_net
  [$gate findITerm X] connect $stopped_net
  # old_D | (stage3_valid & ~parse) into the flop's D pin
  $d_iterm disconnect
  [$join findITerm A] connect $old_net
  [$join findITerm B] connect $stopped_net
  [$join findITerm X] connect $d_net
  $d_iterm connect $d_net
  dict set touched [$stopped_net getName] $stopped_net
  dict set touched [$d_net getName] $d_net

  # the and2b half way between its two flops, the or2 at the flop mem_flush; the legalizer moves
  # each to the nearest free site
  lassign [center $parse] px py
  lassign [center $valid] vx vy
  lassign [center $flush] fx fy
  $gate setLocation [expr {($px + $vx) / 2}] [expr {($py + $vy) / 2}]
  $join setLocation $fx $fy
  $gate setPlacementStatus PLACED
  $join setPlacementStatus PLACED
  lappend added $gate $join
  puts [format "patch: thread %d: %s and %s into %s/D (parse at %.1f %.1f, stage3_valid at %.1f %.1f, mem_flush at %.1f %.1f um)" \
    $thread [$gate getName] [$join getName] [$flush getName] \
    [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$vx / 1000.0}] [expr {$vy / 1000.0}] \
    [expr {$fx / 1000.0}] [expr {$fy / 1000.0}]]
}

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || [lsearch -exact $added $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked [list $inst $status]
}
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "patch: %s (%s) placed at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
eco_guides_restore $block $guides_before $touched $flow_build/5_patch_guides.rpt
puts "patch: [llength $added] cells added, [dict size $touched] nets routed again"

detailed_route -droute_end_iter $::env(FLOW_ECO_ROUNDS) -output_drc $::env(PATCH_DRC) -drc_report_iter_step 10 -verbose 1

# Antenna violations are counted only: the ECO stage's rounds repair them, as they do those of
# the detailed route
set antenna_nets [check_antennas -report_file $flow_build/5_patch_antennas.rpt]
puts "patch: $antenna_nets nets over the antenna rule after routing, left to the ECO stage"

# Every signal net with a driver and a load has wires
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unwired }
}
if {$unwired} { error "patch: $unwired nets have no wires" }
stage_done 5_patch $::env(PATCH_OUT)
