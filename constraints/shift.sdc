# esc scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
# Every clock shifts at 25 MHz; the chains stay within one clock each.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
for {set port 0} {$port < 4} {incr port} {
  create_clock -name rx_clk$port -period 40.0 [get_ports rx_clk$port]
}
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Paths between clocks
# During shift every flop takes its scan input, and each chain stays within one clock, so the
# only paths from one clock to another end on functional D pins, which the scan enable
# deselects. They keep their setup bound of one shift period; their hold is not checked.
set shift_clocks {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
foreach launch $shift_clocks {
  foreach capture $shift_clocks {
    if {$launch ne $capture} {
      # no hold check on a D-pin path between shift clocks
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# Test mode
# Shift holds the scan enable and the test mode high: every clock gate is open and the
# reset synchronizers pass the pins through.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# Ports
# The tester gives every port 16 ns (40% of the shift period) against the mean arrival of
# the clock that the port belongs to.
proc shift_port_delays {clock inputs outputs} {
  set arrival [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max 16.0 [get_ports $inputs]
    set_input_delay {*}$arrival -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max 16.0 [get_ports $outputs]
    set_output_delay {*}$arrival -min 0.0 [get_ports $outputs]
  }
}

set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
shift_port_delays clk_core \
  [concat {reg_req reg_we reg_addr* reg_be* reg_wdata* latch_in* flash_in* rst_core_n test_mode scan_en} $scan_inputs] \
  [concat {reg_ack reg_rdata* sync_out* irq flash_out*} $scan_outputs]
for {set port 0} {$port < 4} {incr port} {
  set chain [expr {8 + $port}]
  shift_port_delays rx_clk$port \
    [list mii${port}_rxd* mii${port}_rx_dv mii${port}_rx_er rst_rx${port}_n "scan_in\[$chain\]"] \
    [list "scan_out\[$chain\]"]
}
shift_port_delays tx_clk {rst_tx_n scan_in[12]} {mii*_txd* mii*_tx_en scan_out[12]}
