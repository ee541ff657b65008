# esc global routing, repair on global-route parasitics, antenna repair
source flow/common.tcl

read_stage $flow_build/5_cts.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The flash fence has placed its flops; repair buffers and antenna diodes may now use its sites.
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# Routing resources
# The stock reduction of 0.2 on every layer. With 0.5 and 0.35 on met1 and met2 the first pass
# started from twice the overflow (runs/004). On the netlist of the flat synthesis 30 rounds had
# not finished in 50 minutes (runs/006); on the hierarchical one ten rounds took under five
# minutes in the trials of run 007 and each round still lowered the overflow, so the router gets
# 15; the stage log gives what is left for the detailed router.
set_global_routing_layer_adjustment met1-met4 0.2

# The tree's non-default rules come off: under congestion the router drops them one net at a
# time and starts its rounds again each time.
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
# Slew and capacitance were repaired with margin at placement and after the tree. Repair runs
# outside the incremental router, which would reroute every touched net at once in the crowded
# area and stalled repair_design for over 15 minutes; only the legalized moves are rerouted.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_grt_congestion_repair.rpt

# Antennas
# Antenna repair is left to the detailed-routing stage. Here it stalled in the router's rip-up
# over the DC unit: in run 006 a second round ran 44 minutes, and in run 007 even a single round
# spent over 15 minutes in its incremental reroute after placing 3,581 diodes, both stopped.

check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns
global_connect

write_guides $flow_build/5_grt.guide
stage_done grt $flow_build/5_grt.odb
