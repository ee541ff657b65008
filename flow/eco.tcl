# esc timing repair on the routed database
source flow/common.tcl

read_stage $flow_build/5_route.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {![grt::have_routes]} { error "eco: the database holds no global routes" }

# Extracted parasitics
# OpenRCX with the kit's rules, max RC at ss and min at ff, as for the hand-off views.
foreach corner {ss ff} {
  set rules $::env(ECO_RULES_$corner)
  if {![file isfile $rules]} { error "eco: no extraction rules for $corner at '$rules'" }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $flow_build/5_eco_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/5_eco_$corner.spef
}
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns

# Cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Only new and resized cells may move: the others are locked through legalization.
# Buffer removal is left out: on run 008's routed database, whose nets still had markers, it
# crashed repair_timing (signal 11 in estimateSlewsAfterBufferRemoval) after EST-0026 warnings of
# missing routes.
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires, so that the router takes them again.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr changed }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells added, removed, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_build/5_eco_congestion.rpt

# Routing of the touched nets
detailed_route -droute_end_iter $::env(FLOW_ECO_ROUNDS) \
  -output_drc $flow_build/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $flow_build/5_eco_antennas.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "eco: $unrouted nets have no wires" }
global_connect

stage_done eco $flow_build/5_eco.odb
