# esc electrical repair and detailed placement
source flow/common.tcl

# Repair before the tree needs the slow corner only, and runs twice as fast without the other.
read_stage $flow_build/3_gplace.odb ss
read_constraints func
set block [ord::get_db_block]

# High-fanout nets
# The scan enable, the core reset and the like reach thousands of pins, on which repair_design
# spends most of an hour, so we build their first levels here: a buf_8 for the loads of each
# 100 um square, and a buf_16 for the buffers of each 500 um square.
proc buffer_tree {net} {
  global block
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm isClocked]} { return 0 }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set added 0
  foreach size {100 500} cell {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16} {
    if {[llength $loads] <= 24} break
    set bins [dict create]
    foreach load $loads {
      lassign $load iterm x y
      dict lappend bins [list [expr {$x / [microns $size]}] [expr {$y / [microns $size]}]] $load
    }
    set master [[ord::get_db] findMaster $cell]
    set next {}
    dict for {key members} $bins {
      set count [llength $members]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set name [incr ::tree_count]
      set buffer [odb::dbInst_create $block $master fanout_buffer_$name]
      set branch [odb::dbNet_create $block fanout_net_$name]
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      incr added
    }
    set loads $next
  }
  return $added
}

set tree_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 150} continue
  set added [buffer_tree $net]
  if {$added} { puts "place: [$net getName] gets $added fanout buffers" }
}
estimate_parasitics -placement

# Repair
# Slew, capacitance and fanout, with margin for the clock tree and routing still to come;
# the scan enable and the long nets around the macros get their buffers here.
# Electrical repair leaves nets that case analysis holds constant alone, and the top of the
# scan_en tree kept 10.3 ns of slew across the die in run 009, so it runs without the case values.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Setup repair at the slow corner, before legalization; hold waits for the clock tree. The
# margin of 0.3 ns is held for the tree's skew and the routes' detours.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
report_worst_slack -max
report_tns

# Detailed placement
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
source flow/constant_nets.tcl
detailed_placement
hold_port_units
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db $flow_build/4_place_failed.odb
  error $message
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

stage_done place $flow_build/4_place.odb
write_def $flow_build/4_place.def
