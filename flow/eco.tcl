# esc timing repair on the routed database
source flow/common.tcl
source flow/routing.tcl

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

# Extracted parasitics
# OpenRCX with the kit's rules, max RC at ss and min at ff, as for the hand-off views.
proc extract_corners {name} {
  global flow_build
  foreach corner {ss ff} {
    set rules $::env(ECO_RULES_$corner)
    if {![file isfile $rules]} { error "eco: no extraction rules for $corner at '$rules'" }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $flow_build/${name}_$corner.spef
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/${name}_$corner.spef
  }
}

proc report_corners {} {
  report_checks -path_delay max -format end -group_path_count 1 -scenes ss
  report_checks -path_delay min -format end -group_path_count 1 -scenes ff
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

extract_corners 5_eco_before
report_corners

# Connections before repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# Setup repair only sizes cells and swaps pins. The buffering moves build their trees from the
# global routes, which the router reads back from the guides of the routed database; those trees
# reached only the pins in the driver's own routing cell (RSZ-0074), and buffer removal crashed
# on them (signal 11 in estimateSlewsAfterBufferRemoval).
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence sizeup,swap
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move: the others are locked through legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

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

# The router stops on reading back some of its own wires that carry extension points (DRT-1010, a
# non-orthogonal wire, on 129 of the 1,949 such nets of the routed database), so those nets are
# routed again as well.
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

# Routing of the touched nets
detailed_route -droute_end_iter $::env(FLOW_ECO_ROUNDS) \
  -output_drc $flow_build/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $flow_build/5_eco_antennas.rpt

lassign [open_nets $block] unguided unwired
if {$unwired} { error "eco: $unwired nets have no wires" }
global_connect

# Timing after repair, extracted again
extract_corners 5_eco_after
report_corners

stage_done eco $flow_build/5_eco.odb
