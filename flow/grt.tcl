# esc global routing and repair on global-route parasitics; antennas follow in flow/antenna.tcl
source flow/common.tcl
source flow/routing.tcl

read_stage $flow_build/5_cts.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The flash fence has placed its flops; repair buffers and antenna diodes may now use its sites,
# and the flops themselves stay where they are.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $inst setPlacementStatus FIRM }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

global_routing_resources

# The tree's non-default rules come off: under congestion the router drops them one net at a
# time and starts its rounds again each time (GRT-0273). With a double-width, double-spacing rule
# on the clk_core trunk, global routing had not ended after 50 minutes (trial on run 011's
# placement at the 108.56 um strap pitch, against about 10 without it).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $flow_build/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns

# Repair on global-route parasitics
# Routes around the congestion are longer than placement estimated: on run 009's global route 440
# pins broke the slew limit, up to 4.3 ns on a net of the system-time add. Electrical repair ahead
# of timing repair took setup from -3.86 to -2.46 ns there. Repair runs outside the incremental
# router, which would reroute every touched net at once in the crowded area and stalled
# repair_design for over 15 minutes in run 006; only the legalized moves are rerouted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
hold_port_units
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_grt_congestion_repair.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns
global_connect

stage_done grt $flow_build/5_1_grt.odb
