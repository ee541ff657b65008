# esc electrical and timing repair on the routed database, then antenna repair
source flow/common.tcl
source flow/routing.tcl
source flow/antenna_rounds.tcl
source flow/eco_guides.tcl

set stage_start [clock seconds]
set step_start $stage_start
proc step_done {name} {
  global stage_start step_start
  set now [clock seconds]
  puts [format "eco: step %s took %d s (%d s into the stage)" $name [expr {$now - $step_start}] [expr {$now - $stage_start}]]
  set step_start $now
}

# One pass of the stage: it reads ECO_IN with the parasitics that flow/eco_extract.tcl wrote under
# the name ECO_PARASITICS, names its reports ECO_NAME and writes ECO_OUT. make runs two passes: the
# second repairs, on a new extraction, what the first pass's reroute changed (run 016: one pass
# took setup from -0.84 to -2.37 ns, since its reroute made a net on the worst path 12 times longer).
# ECO_DRC is the violation report of the detailed route that made ECO_IN.
foreach name {ECO_IN ECO_PARASITICS ECO_NAME ECO_OUT ECO_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco: $name is not set" }
}
set eco_name $::env(ECO_NAME)
read_stage $::env(ECO_IN)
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
step_done read

# Guides of the routed database, which a rerouted net takes back where its new ones make a detour
# (flow/eco_guides.tcl)
set guides_before [eco_guides_snapshot $block]
puts "eco: guides of [dict size $guides_before] signal nets kept"
step_done guides

# Cells and connections before repair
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

# The legalizer must have run once before repair_tie_fanout and repair_antennas place cells;
# with every cell locked it moves nothing.
set locked [lock_cells $block]
detailed_placement
unlock_cells $locked

# The reroute plans on the whole capacity of met1 to met4. With the global-routing stage's
# adjustments, 106 of the nets that the ECO touched on run 016's routed database got guides more
# than 50 um beyond their pins, the worst 549 um, and setup read -0.45 ns (TNS -5.36 ns) on the
# reroute's global-route parasitics; with none, 77 nets and -0.38 ns (TNS -2.63 ns) (runs/018).
# Every other net is routed already, and the detailed router works on the real tracks.
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# Each detailed-routing call costs about 10 minutes of pin access and 14 of its first round at 4
# threads on run 011's database, so the first antenna round runs on the wires of the routing and
# shares the reroute of the timing repair.
set antenna_nets [check_antennas -report_file $flow_build/${eco_name}_antennas_0.rpt]
puts "eco: antenna round 0: $antenna_nets nets over the antenna rule"
set antenna_round 0
if {$antenna_nets > 0 && $::env(FLOW_ECO_ANTENNA_ROUNDS) > 0} {
  incr antenna_round
  repair_antenna_round $block $antenna_round 0
}
step_done antennas

# Constant nets fed through buffers, which repair_design skips. flow/constant_nets.tcl ends with
# repair_tie_fanout, which takes out every tie cell and puts new ones in: in run 016, with no
# buffer to take out, it replaced all 1,973 tie cells, and their 5,700 nets went to the reroute
# (22,300 violations in its first round). It runs here only where a tie cell feeds a buffer or
# drives more than one load.
set constant_work 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    # an antenna diode on a tie net is no load that needs a tie cell of its own: in run 020's
    # second pass one diode at the read mailbox's SRAM made repair_tie_fanout replace all 1,942
    # tie cells
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[string match sky130_fd_sc_hd__diode_* [[[$load getInst] getMaster] getName]]} continue
      lappend loads $load
    }
    if {[llength $loads] > 1} { incr constant_work; continue }
    # a buffer that flow/constant_nets.tcl would take out (the SRAM pin drivers stay)
    foreach load $loads {
      set buffer [$load getInst]
      if {![regexp {__(clk)?buf_} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} continue
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL" || [$output isDoNotTouch] || [$output getBTermCount] > 0} continue
      incr constant_work
    }
  }
}
puts "eco: $constant_work tie outputs drive a buffer or more than one load"
if {$constant_work > 0} { source flow/constant_nets.tcl }
# Gates whose output the tie cells make constant (flow/constant_gates.tcl)
source flow/constant_gates.tcl
step_done constant_nets

# Parasitics for repair
# Placement estimates first, then the routed database's SPEF (flow/eco_extract.tcl) over them: a net
# that the resizer changes gets a fresh estimate, and every other net keeps its extracted
# parasitics. With the SPEF alone, the new nets had none at all. The SPEF still holds the nets and
# pins that the diodes and the constant nets changed, which read_spef reports one by one; those
# nets keep their estimates.
estimate_parasitics -placement
foreach id {1648 1650 1651} { suppress_message STA $id }
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/$::env(ECO_PARASITICS)_$corner.spef
}
foreach id {1648 1650 1651} { unsuppress_message STA $id }
step_done parasitics

# Useful skew for the threads' register read
# The threads' register read (treg_addr in each thread, through the DC unit's read multiplexers, to
# u_regs.treg_rdata) is the worst path at every stage: -0.84 ns on run 016's routed database, and
# -0.52 ns after the ECO's sizing, while every path that starts at a treg_rdata flop had 7.7 ns or
# more to spare there (runs/018). The capture clock of the read registers is therefore made later
# (since the register file registers the DC unit's byte apart from the other units', these are the
# 64 treg_rdata_dc_q and treg_rdata_units_q flops): on each clock leaf net that reaches them, a
# delay cell and a clkbuf_8 go in ahead of those flops' clock pins alone. The hold repair below
# mends their data and scan inputs. A clkbuf_4 leaf that drove seven flops gave them a 171.6 ps
# clock transition at tt, over the 150 ps limit of the sign-off's clocks item (runs/019); the
# clkbuf_8 has twice its drive for 1.8 fF more load on the delay cell.
# The delay stays within the spread that the tree has already: the flops' clock may arrive no later
# than clk_core's latest other sink at ss, so that neither the skew nor the insertion delay that the
# clock report measures over all sinks grows. A leaf net whose flops arrive less than 0.5 ns
# before that sink gets no cells, since the pair adds 0.3 to 0.45 ns at the least (clkbuf_1 as
# the delay cell; trial on run 019's clock-tree database); otherwise the delay cell steps down from
# clkdlybuf4s50_1 until the bound holds, after each reading of the parasitics in both passes. A
# second pass finds the flops behind the buffers already and adds none.
set useful_skew_delays {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_1}
set useful_skew_least 0.5

# host_port's 32 read data flops (u_host.reg_rdata) take the same treatment. The host's register
# read, from u_host.address_q through the DC unit's read multiplexers and the register file, missed
# by 0.610 ns at sign-off (run 025), while every path that starts at those flops had 3.4 ns or more
# to spare (reg_rdata and scan_out outputs at ss, same run) and their clock arrived 0.77 ns before
# the latest sink. The register port's cycle-2 acknowledge leaves no room for a register stage.
proc treg_clock_pins {} {
  # the register file's read registers: treg_rdata_dc_q and treg_rdata_units_q, 32 each, and
  # host_port's read data register
  set flops [concat [get_cells {u_regs.treg_rdata*}] [get_cells {u_host.reg_rdata*}]]
  if {[llength $flops] != 96} { error "eco: [llength $flops] treg_rdata and reg_rdata flops found, not 96" }
  set pins {}
  foreach flop $flops {
    set clock_pin ""
    foreach pin [get_pins -of_objects $flop] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} { error "eco: [get_full_name $flop] has no CLK pin" }
    lappend pins $clock_pin
  }
  return $pins
}

proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} { error "eco: no clock arrival at [get_full_name $pin]" }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# clk_core's latest register or macro clock pin besides the read flops, at ss
proc latest_other_sink {} {
  set excluded [dict create]
  foreach pin [treg_clock_pins] { dict set excluded [get_full_name $pin] 1 }
  set latest ""
  set latest_pin ""
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set name [get_full_name $pin]
    if {[dict exists $excluded $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
  }
  if {$latest eq ""} { error "eco: no clk_core sink has an arrival" }
  return [list $latest $latest_pin]
}

proc useful_skew {block latest} {
  global useful_skew_delays useful_skew_least
  set leaves [dict create]
  foreach clock_pin [treg_clock_pins] {
    set net [get_nets -of_objects $clock_pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {[string match useful_skew_leaf_* [get_full_name $driver]]} continue
    dict lappend leaves [get_full_name $net] $clock_pin
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] useful_skew_leaf_*]]
  set added 0
  dict for {net pins} $leaves {
    set arrival [latest_arrival $pins]
    if {$latest - $arrival < $useful_skew_least} {
      puts [format "eco: useful skew on %s: %d read flop clock pins at %.3f ns, %.3f ns before the latest sink, no cells" \
        $net [llength $pins] $arrival [expr {$latest - $arrival}]]
      continue
    }
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {$xs / [llength $pins] / $units}] [expr {$ys / [llength $pins] / $units}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -load_pins $pins \
      -buffer_name useful_skew_leaf_$index -net_name useful_skew_leaf_$index -location $location
    # the new buffer's name may carry a suffix: it is found from a flop's clock net
    set leaf_net [get_nets -of_objects [lindex $pins 0]]
    set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $useful_skew_delays 0] -net $net \
      -load_pins [get_pins -of_objects $leaf -filter "direction == input"] \
      -buffer_name useful_skew_delay_$index -net_name useful_skew_delay_$index -location $location
    puts [format "eco: useful skew on %s: %d read flop clock pins at %.3f ns behind %s" \
      $net [llength $pins] $arrival [get_full_name $leaf]]
    incr index
    incr added
  }
  return $added
}

# Steps each delay cell down until its flops' clock arrives no later than the latest other sink.
proc bound_useful_skew {latest latest_pin} {
  global useful_skew_delays
  set over 0
  foreach delay [get_cells -quiet useful_skew_delay_*] {
    set output [get_pins -of_objects $delay -filter "direction == output"]
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    if {[llength $leaf] != 1} { error "eco: [get_full_name $delay] drives [llength $leaf] cells, not one leaf" }
    set leaf_output [get_pins -of_objects $leaf -filter "direction == output"]
    set pins [get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction == input"]
    while {1} {
      set arrival [latest_arrival $pins]
      set master [get_property $delay ref_name]
      regsub {^sky130_fd_sc_hd__} $master {} master
      if {$arrival <= $latest} break
      set next [lindex $useful_skew_delays [expr {[lsearch -exact $useful_skew_delays $master] + 1}]]
      if {[lsearch -exact $useful_skew_delays $master] < 0 || $next eq ""} {
        puts [format "eco: useful skew: %s (%s) leaves its flops %.3f ns after %s" \
          [get_full_name $delay] $master [expr {$arrival - $latest}] $latest_pin]
        incr over
        break
      }
      replace_cell $delay [lindex [get_lib_cells */sky130_fd_sc_hd__$next] 0]
    }
    puts [format "eco: useful skew: %s is %s, its flops' clock at %.3f ns (latest other sink %.3f ns)" \
      [get_full_name $delay] $master $arrival $latest]
  }
  return $over
}

report_checks -path_delay max -format end -group_path_count 1 -scenes ss -to [get_pins {u_regs.treg_rdata*/D}]
report_checks -path_delay max -format end -group_path_count 1 -scenes ss -to [get_pins {u_host.reg_rdata*/D}]
lassign [latest_other_sink] latest latest_pin
puts [format "eco: latest clk_core sink besides the read flops: %.3f ns at %s" $latest $latest_pin]
# The parasitics are read again after the cells go in and after the delay cells are swapped:
# repair_design stopped with EST-0104 (inconsistent parasitics state) after replace_cell.
proc read_parasitics {} {
  global flow_build
  estimate_parasitics -placement
  foreach id {1648 1650 1651} { suppress_message STA $id }
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/$::env(ECO_PARASITICS)_$corner.spef
  }
  foreach id {1648 1650 1651} { unsuppress_message STA $id }
}
if {[useful_skew $block $latest]} { read_parasitics }
if {[get_cells -quiet useful_skew_delay_*] ne ""} {
  bound_useful_skew $latest $latest_pin
  read_parasitics
}
foreach flops {u_regs.treg_rdata* u_host.reg_rdata*} {
  report_checks -path_delay max -format end -group_path_count 1 -scenes ss -to [get_pins $flops/D]
  report_checks -path_delay max -format end -group_path_count 1 -scenes ss -from [get_pins $flops/CLK]
  report_checks -path_delay min -format end -group_path_count 1 -scenes ff -to [get_pins $flops/D]
}
step_done useful_skew

# Electrical repair
# Without the case values, as at global routing, so that the scan enable tree is repaired too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
step_done repair_design

# Setup repair only sizes cells and swaps pins. The buffering moves build their trees from the
# global routes, which the router reads back from the guides of the routed database; those trees
# reached only the pins in the driver's own routing cell (RSZ-0074), and buffer removal crashed
# on them (signal 11 in estimateSlewsAfterBufferRemoval).
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence sizeup,swap
step_done repair_setup

# Hold keeps 0.1 ns of margin, as at global routing, for the routing of the new buffers. The scan
# enable is free here, so that the scan inputs of the flops behind the useful skew are repaired
# too (scan shift has the same hold uncertainty, 0.05 ns); test_mode stays at 0.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports scan_en]
step_done repair_hold

# Only new and resized cells may move: the others, the flash flops and port-unit cells among
# them, are locked through legalization. Tie cells stay movable, since the legalizer keeps the
# padding of movable cells only: with them locked, two tie cells ended up beside a new or resized
# cell within their padding and check_placement failed (DPL-0033, run 016's routed database).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || ![dict exists $cells_before $name]} continue
  if {[string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked [list $inst $status]
}
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect
step_done legalize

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

# Some of the router's own wires that carry extension points are not read back whole: with them in
# place, a trial reroute of ten nets stopped at a pin of such a net (DRT-1231, no access point), and
# after extraction the router had stopped on them with DRT-1010. Those nets are routed again too.
# With nothing changed (a second pass that found no work), no net is routed again.
set extended 0
set nets [expr {[dict size $touched] ? [$block getNets] : [list]}]
foreach net $nets {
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
# Nets at the violations that the last detailed route left are routed again from their guides:
# run 016's route ended with 13 violations, shorts of one net against bank[0]'s obstructions, that
# the later rounds did not move, and run 018's with 28 after its last three rounds. A source that
# is no signal net of the block (an obstruction, a pin, a supply net) is counted and left.
proc violation_nets {block file} {
  if {![file exists $file]} { error "eco: violation report $file not found" }
  set nets [dict create]
  set markers 0
  set sources 0
  set other 0
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} { incr markers; continue }
    if {![regexp {^\s*srcs:(.*)$} $line -> names]} continue
    foreach source [regexp -all -inline {\S+} $names] {
      incr sources
      regsub {^(net|inst|obs|pin|term):} $source {} name
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} { incr other; continue }
      dict set nets $name $net
    }
  }
  close $channel
  if {$markers > 0 && $sources == 0} { error "eco: no sources read from $markers violations in $file" }
  puts "eco: $markers violations in $file, [dict size $nets] signal nets at them, $other other sources"
  return $nets
}
set violation_nets [violation_nets $block $::env(ECO_DRC)]
dict for {name net} $violation_nets { dict set touched $name $net }

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The global route of this floorplan ends with overflow, so the reroute may end congested too and
# the detailed router resolves what is left.
global_route -end_incremental -allow_congestion -congestion_report_file $flow_build/${eco_name}_congestion.rpt
eco_guides_restore $block $guides_before $touched $flow_build/${eco_name}_guides.rpt
lassign [open_nets $block] unguided unwired

# Detours of the reroute: a touched net whose guides reach more than 50 um beyond its pins' box on
# any side. In run 016 the reroute took the net of a buf_2 on the worst path (rebuffer18023) from
# 13 guides within its pins' 14 x 97 um box to 176 guides over 221 x 380 um round the congestion
# over the DC unit, and its load from 22 to 254 fF (2.01 ns of slew at ss).
proc detour_report {touched file} {
  set detours {}
  dict for {name net} $touched {
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set px {}
    set py {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend px [$box xMin] [$box xMax]
      lappend py [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend px [$box xMin] [$box xMax]
          lappend py [$box yMin] [$box yMax]
        }
      }
    }
    if {[llength $px] == 0} continue
    set gx {}
    set gy {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend gx [$box xMin] [$box xMax]
      lappend gy [$box yMin] [$box yMax]
    }
    set over [tcl::mathfunc::max \
      [expr {[tcl::mathfunc::min {*}$px] - [tcl::mathfunc::min {*}$gx]}] \
      [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::max {*}$px]}] \
      [expr {[tcl::mathfunc::min {*}$py] - [tcl::mathfunc::min {*}$gy]}] \
      [expr {[tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::max {*}$py]}]]
    set over [expr {$over / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$over > 50} { lappend detours [list $name $over] }
  }
  set detours [lsort -real -decreasing -index 1 $detours]
  set channel [open $file w]
  foreach entry $detours { puts $channel [format "%-40s %8.1f um" {*}$entry] }
  close $channel
  set worst [expr {[llength $detours] ? [format "%.1f um (%s)" [lindex $detours 0 1] [lindex $detours 0 0]] : "none"}]
  puts "eco: [llength $detours] touched nets with guides over 50 um beyond their pins, worst $worst ($file)"
  return [llength $detours]
}
detour_report $touched $flow_build/${eco_name}_detours.rpt
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed;\
  [dict size $touched] nets touched ($extended with extension points), $unwired nets without wires to route"
step_done global_route

# Routing of the touched nets
if {$unwired > 0} {
  detailed_route -droute_end_iter $::env(FLOW_ECO_ROUNDS) \
    -output_drc $flow_build/${eco_name}_drc.rpt -drc_report_iter_step 10 -verbose 1
} else {
  # the next pass reads the violations of the route that made this pass's input
  file copy -force $::env(ECO_DRC) $flow_build/${eco_name}_drc.rpt
  puts "eco: no net to route"
}
step_done detailed_route

# Further antenna rounds, each with a reroute, until no net is left or FLOW_ECO_ANTENNA_ROUNDS
# rounds have run
set antenna_nets [check_antennas -report_file $flow_build/${eco_name}_antennas_$antenna_round.rpt]
puts "eco: antenna round $antenna_round: $antenna_nets nets over the antenna rule after routing"
step_done check_antennas
while {$antenna_nets > 0 && $antenna_round < $::env(FLOW_ECO_ANTENNA_ROUNDS)} {
  incr antenna_round
  set guides_before [eco_guides_snapshot $block]
  repair_antenna_round $block $antenna_round 1
  # the nets that the repair changed have lost their wires, and its own reroute gave them guides
  set antenna_rerouted [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      dict set antenna_rerouted [$net getName] $net
    }
  }
  eco_guides_restore $block $guides_before $antenna_rerouted \
    $flow_build/${eco_name}_guides_antenna_$antenna_round.rpt
  detailed_route -droute_end_iter $::env(FLOW_ECO_ROUNDS) \
    -output_drc $flow_build/${eco_name}_drc.rpt -drc_report_iter_step 10 -verbose 1
  set antenna_nets [check_antennas -report_file $flow_build/${eco_name}_antennas_$antenna_round.rpt]
  puts "eco: antenna round $antenna_round: $antenna_nets nets over the antenna rule after routing"
  step_done antenna_round_$antenna_round
}
file copy -force $flow_build/${eco_name}_antennas_$antenna_round.rpt $flow_build/${eco_name}_antennas.rpt

lassign [open_nets $block] unguided unwired
if {$unwired} { error "eco: $unwired nets have no wires" }
stage_done $eco_name $::env(ECO_OUT)

