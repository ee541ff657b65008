# esc hold repair in scan shift, then the functional timing that it must leave intact
source flow/common.tcl

# One session holds one mode: with both modes loaded, this OpenROAD applied the functional
# mode's exceptions to shift paths as well.
read_stage $flow_build/5_1_cts.odb
set ::clock_tree_built 1
read_constraints shift
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_checks -path_delay min -format end -group_path_count 1 -scenes ff

repair_timing -hold -hold_margin 0.1
detailed_placement
if {[catch {check_placement -verbose} message]} {
  write_db $flow_build/5_cts_failed.odb
  error $message
}
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
global_connect

stage_done shift_hold $flow_build/5_cts.odb
