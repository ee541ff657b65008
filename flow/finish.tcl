# esc fill, final database, DEF and netlist
source flow/common.tcl

read_db $flow_build/5_size.odb
set block [ord::get_db_block]

# Names
# A Verilog netlist or a SPEF file cannot hold a net and a cell of one name, which the clk_core
# tree of run 009 gave to each of its nets and drivers, so such a net takes a suffix. The tree
# now names its nets apart, and this stays as a guard.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} { error "finish: $name and ${name}_net are both taken" }
  $net rename ${name}_net
  incr renamed
}
puts "finish: $renamed nets renamed apart from the cells of their names"

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

stage_done final $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog $flow_build/6_final.v
write_verilog -include_pwr_gnd $flow_build/6_final_power.v
