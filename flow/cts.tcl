# esc clock trees, then setup and hold repair in functional mode at both corners
source flow/common.tcl

read_stage $flow_build/4_place.odb
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters

# Root buffers
# Each clock pin gets a clkbuf_16 on the core edge beside it, locked there. Without it the
# port's driver sees the whole wire to the middle of its tree: 0.2 to 0.3 pF and about 1 ns
# of slew at the slow corner.
set root_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set core [$block getCoreArea]
set root_nets {}
foreach port {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $root_master clock_root_$port]
  set root [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $root
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$root_master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$root_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend root_nets ${port}_root
}
detailed_placement
foreach port {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  [$block findInst clock_root_$port] setPlacementStatus LOCKED
}

# Gated branches
# A clock gate whose branch has at most 17 registers drives them itself as an sdlclkp_4; a
# tree below it would add two buffer levels, about 0.5 ns at the slow corner, to every gated
# register, and the free registers would then be delayed as much to balance them.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set tree_nets $root_nets
set direct 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set branch [[$inst findITerm GCLK] getNet]
  if {[$branch getITermCount] > 18} {
    lappend tree_nets [$branch getName]
  } else {
    incr direct
  }
}
puts "cts: [llength $tree_nets] nets get a tree, $direct gated branches are driven by their gate"

# Clock trees
# clk_core enters on the east edge in the middle of the central band, the port clocks on the
# west edge inside the port strip, whose flops they alone reach. Sinks are clustered by 20
# within 60 um.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Port budgets follow the tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -scenes $corner
}
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns

# Repair
# Hold gets 0.1 ns of margin, because placement parasitics read the short hold paths
# optimistic against extraction.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db $flow_build/5_cts_failed.odb
  error $message
}
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns
global_connect

stage_done cts $flow_build/5_1_cts.odb
