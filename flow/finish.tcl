# esc fill, final database, DEF and netlist
source flow/common.tcl

read_db $flow_build/5_eco.odb

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

stage_done final $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog $flow_build/6_final.v
write_verilog -include_pwr_gnd $flow_build/6_final_power.v
