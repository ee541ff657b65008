# esc antenna repair on the global routes
source flow/common.tcl
source flow/routing.tcl

# A process of its own: read back from the database, the repair's reroutes of run 009's global
# route took 222 s for all five rounds (trial, 4 threads); in the same process as the global
# route and its repair, run 010's first round was still rerouting in the maze router after
# 27 minutes.
read_stage $flow_build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints func
if {![grt::have_routes]} { error "antenna: the database holds no global routes" }
global_routing_resources
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Diodes go in at global routing, so that the detailed router routes them with the rest in its
# own rounds. After detailed routing, one round of repair took run 009 from 29,257 markers back
# to 111,151. The margin of 30% covers wires that detailed routing makes longer than the global
# route planned.
# Every placed cell is locked while the diodes are legalized beside them: in run 011 the repair's
# legalization moved 81 of the 140 flash flops up to 45 um out of their column. The flash flops are
# FIRM from global routing on (flow/grt.tcl), and the legalizer moves FIRM cells: with only PLACED
# cells locked, run 016's repair moved 37 of them out of their fence. Both are locked, each gets
# its own status back, and cells that the repair moved all the same are put back
# (restore_locked_cells in flow/routing.tcl).
check_antennas -report_file $flow_build/5_grt_antennas_before.rpt
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status [$inst getLocation] [$inst getOrient]]
  }
}
# The SRAM pin nets are dont_touch, so that the resizer does not buffer them, and the repair
# stopped at the first diode that it tried to put on one (ODB-0373 on bank[0]'s addr1[5], run 016).
# A diode is no buffer: the nets are free while the repair runs and dont_touch again after it.
set pin_nets [get_nets sram_pin.*]
unset_dont_touch $pin_nets
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
set_dont_touch $pin_nets
puts "antenna: [restore_locked_cells $locked 1] locked cells that the repair moved put back"
foreach entry $locked { lassign $entry inst status; $inst setPlacementStatus $status }
check_antennas -report_file $flow_build/5_grt_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns
global_connect

write_guides $flow_build/5_grt.guide
stage_done grt $flow_build/5_grt.odb
