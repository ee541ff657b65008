# Abstract and netlists of the final database
source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

write_abstract_lef $handoff_dir/esc.lef

# The netlist without supplies leaves out fill, taps and decaps, which have no signal pin.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} { lappend physical [$master getName] }
}
puts "handoff: left out of esc.v: $physical"
write_verilog -remove_cells $physical $handoff_dir/esc.v
write_verilog -include_pwr_gnd $handoff_dir/esc_pg.v
puts "handoff: wrote $handoff_dir/esc.lef, esc.v and esc_pg.v"
