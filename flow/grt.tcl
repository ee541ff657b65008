# esc global routing, repair on global-route parasitics, antenna repair
source flow/common.tcl

read_stage $flow_build/5_cts.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routing resources
# The stock reduction of 0.2 on every layer. With 0.5 and 0.35 on met1 and met2 the first pass
# started from twice the overflow (runs/004). The thread and window logic at the west end of the
# central band overflows at any placement density tried, so global routing gives up after 30
# rounds and leaves what is left to the detailed router; the stage log gives the overflow.
set_global_routing_layer_adjustment met1-met4 0.2

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $flow_build/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns

# Repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_grt_congestion_repair.rpt

# Antennas
# The SRAM views carry an antenna gate area on every input pin, so nets into the macros are
# judged too. A margin of 30% covers the detailed router's detours.
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/5_grt_congestion_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns
global_connect

write_guides $flow_build/5_grt.guide
stage_done grt $flow_build/5_grt.odb
