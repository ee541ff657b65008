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
