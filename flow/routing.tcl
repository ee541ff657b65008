# Global-routing resources of esc, for the global router and for every later reroute. Sourced by
# the grt, antenna and ECO stages after flow/common.tcl.

# Pins and rails take much of met1 and met2 inside the rows, so those layers lose more tracks than
# the stock 0.2. With 0.2 on every layer the router planned 45% of met1 and the detailed router
# started from 131,184 violations (run 008). On run 009's routability-driven placement these values
# left 2,772 tracks of overflow after 15 rounds; on run 008's placement, 24,152.
proc global_routing_resources {} {
  foreach layer {met1 met2 met3 met4} adjustment {0.45 0.35 0.1 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# repair_antennas moves cells that are LOCKED while it puts its diodes in: on run 016's global
# route, with every placed and FIRM cell locked, it moved 94 flash flops (FIRM) out of their fence
# and 20 other cells. Each locked cell that moved goes back where it was, and the legalizer then
# finds the diodes that overlap it new sites, with every other cell locked again. $locked is a
# list of {inst status location} from before the repair. With reroute 1 the procedure opens an
# incremental global route itself and takes the wires off the nets of every cell that moved, for
# a caller outside such a route; a caller inside one leaves reroute at 0. Returns the number of
# cells put back.
proc restore_locked_cells {locked reroute} {
  set moved {}
  foreach entry $locked {
    lassign $entry inst status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [list $inst $location $orient]
    }
  }
  if {[llength $moved] == 0} { return 0 }
  if {$reroute} { global_route -start_incremental }
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before $inst [$inst getLocation] }
  foreach entry $moved {
    lassign $entry inst location orient
    $inst setPlacementStatus PLACED
    # a cell moved to another row took that row's orientation: back in its own row it would put
    # VPWR on the VGND rail (run 019: 79 VPWR pins cut off, VDD shorted to VSS)
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  if {$reroute} {
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $before $inst] && [dict get $before $inst] eq [$inst getLocation]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1 }
      }
    }
    foreach net [dict keys $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
  }
  return [llength $moved]
}
