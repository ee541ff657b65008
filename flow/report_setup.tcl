# Database, func constraints with propagated clocks and parasitics for one report session at one corner
source flow/common.tcl

set corner $::env(FLOW_CORNER)
set odb $::env(FLOW_ODB)
set report_file $::env(FLOW_REPORT)
read_stage $odb $corner
set block [ord::get_db_block]

# Constraints and parasitics
# The clocks are propagated from the tree, as sign-off times them.
set ::clock_tree_built 1
read_constraints func
set spef [expr {[info exists ::env(FLOW_SPEF_$corner)] ? $::env(FLOW_SPEF_$corner) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      error "report: $odb has detailed routing but no global routes; give FLOW_SPEF_$corner"
    }
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

