# esc detailed routing
source flow/common.tcl

read_stage $flow_build/5_grt.odb
set ::clock_tree_built 1
read_constraints func
if {![grt::have_routes]} { error "route: the database holds no global routes" }
set block [ord::get_db_block]

source flow/trunk_guides.tcl

# The router stops after round FLOW_ROUTE_ROUNDS (20 unless make is told otherwise), and sooner
# once no marker is left; markers left then are listed in the report rather than ground down for
# hours.
detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) \
  -output_drc $flow_build/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas got their diodes at global routing. A repair here costs the detailed router's rounds
# again (run 009: 29,257 markers back to 111,151 after one round), so it runs only when make
# asks for rounds of it (FLOW_ANTENNA_ROUNDS above 0); the routed database is kept first.
write_db $flow_build/5_route_unrepaired.odb
if {$::env(FLOW_ANTENNA_ROUNDS) > 0 && [check_antennas -report_file $flow_build/5_route_antennas.rpt]} {
  # the SRAM pin nets take diodes too (flow/antenna.tcl)
  set pin_nets [get_nets sram_pin.*]
  unset_dont_touch $pin_nets
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  set_dont_touch $pin_nets
  detailed_route -droute_end_iter $::env(FLOW_ANTENNA_ROUNDS) \
    -output_drc $flow_build/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $flow_build/5_route_antennas.rpt

# Trunk wire against the pins' distance
set routed_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clk_core_root|clock_repeater_\d+_net|clock_tree_0_net)$} [$net getName]]} { lappend routed_nets [$net getName] }
}
report_wire_length -net [join $routed_nets " "] -detailed_route

# Every signal net with a driver and a load has wires.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "route: $unrouted nets have no wires" }

stage_done route $flow_build/5_route.odb
