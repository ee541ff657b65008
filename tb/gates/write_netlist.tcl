# Netlist of a flow database for the gate-level checks, without tap cells
read_db $::env(GATES_ODB)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(GATES_OUT)
