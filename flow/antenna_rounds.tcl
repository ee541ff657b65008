# esc antenna repair rounds on a routed database, for the ECO and touch-up stages. Sourced after
# flow/common.tcl and flow/routing.tcl.

# Every cell that the repair does not add stays where it is. The legalizer moves FIRM cells (the
# flash flops, the SRAM pin drivers and the port-unit cells), so those are locked as well, and each
# cell gets its own status back from unlock_cells.
proc lock_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM}} continue
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status [$inst getLocation] [$inst getOrient]]
  }
  return $locked
}
proc unlock_cells {locked} {
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# Antenna repair
# Diodes only, at the gates of the nets that the routing breaks, and only the new diodes may
# move: run 009's single repair after detailed routing moved cells freely, and the reroute went
# from 29,257 markers to 111,151. repair_antennas takes the wires off the nets that it changes.
# The ratio margin is 10% in every round. A margin that grew with the round (30% in the second,
# 50% in the third) acts on every net, not only on those that came back: on run 025's routed
# database the second round then put in 566 diodes and left 16 nets (156 and 5 at 10%), and the
# third put in 3,212 (trial ecoV). Nets that the ECO stage's rounds leave get further rounds in
# the touch-up stage instead.
proc repair_antenna_round {block round reroute {label eco}} {
  set cells [llength [$block getInsts]]
  set locked [lock_cells $block]
  # the SRAM pin nets take diodes too (flow/antenna.tcl)
  set pin_nets [get_nets sram_pin.*]
  unset_dont_touch $pin_nets
  # Its own reroute of the nets that it changes may end congested, as the global route does;
  # without -allow_congestion the detailed router then refused the guides of a second round
  # (DRT-0352, run 016).
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
  set_dont_touch $pin_nets
  # cells that the repair moved although locked go back (flow/routing.tcl)
  puts "$label: antenna round $round: [restore_locked_cells $locked $reroute] locked cells that the repair moved put back"
  unlock_cells $locked
  global_connect
  puts "$label: antenna round $round: [expr {[llength [$block getInsts]] - $cells}] diodes added"
}
