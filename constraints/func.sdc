# esc functional mode
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Port clocks
# Each is asynchronous to clk_core and to the others; the crossings below bound every path
# between them instead of a clock group.
for {set port 0} {$port < 4} {incr port} {
  create_clock -name rx_clk$port -period 40.0 [get_ports rx_clk$port]
}
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# Functional operation holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# A design-wide slew limit; it also stands for the SRAM address and mask pins, whose 0.04 ns
# Liberty limit no cell meets and which get a driver at each pin instead.
set_max_transition 0.75 [current_design]

# MII receive, against rx_clkN at the pin: setup 8 ns and hold 6 ns
for {set port 0} {$port < 4} {incr port} {
  set receive [get_ports [list mii${port}_rxd* mii${port}_rx_dv mii${port}_rx_er]]
  set_input_delay -clock rx_clk$port -max 32.0 $receive
  set_input_delay -clock rx_clk$port -min 6.0 $receive
}

# MII transmit, against tx_clk at the pin: clock to output 2 to 20 ns
set transmit [get_ports {mii*_txd* mii*_tx_en}]
set_output_delay -clock tx_clk -max 20.0 $transmit
set_output_delay -clock tx_clk -min -2.0 $transmit

# Register port, SYNC and interrupt, against the mean clk_core arrival
set core_arrival [at_mean_arrival clk_core]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_be* reg_wdata*}]
set_input_delay {*}$core_arrival -max 5.4 $register_inputs
set_input_delay {*}$core_arrival -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* sync_out* irq}]
set_output_delay {*}$core_arrival -max 5.4 $register_outputs
set_output_delay {*}$core_arrival -min 0.0 $register_outputs

# MCU flash bus, against the mean clk_core arrival
set_input_delay {*}$core_arrival -max 6.0 [get_ports flash_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports flash_in*]
set_output_delay {*}$core_arrival -max 6.0 [get_ports flash_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports flash_out*]

# Scan ports, 40% of their chain's clock: chains 0 to 7 on clk_core, 8 to 11 on rx_clk0 to
# rx_clk3, 12 on tx_clk
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
for {set chain 0} {$chain < 13} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set outside [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -max $outside [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max $outside [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous inputs
# The resets are asserted at once and released through a reset_sync, and latch_in enters
# through a two-flop synchronizer; we bound them from pin to first flop and leave out hold.
# Each gets a zero input delay on the clock it enters, so that timing starts at the pin.
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n latch_in*}]
for {set port 0} {$port < 4} {incr port} {
  set_input_delay 0.0 -clock rx_clk$port [get_ports rst_rx${port}_n]
}
set_input_delay 0.0 -clock tx_clk [get_ports rst_tx_n]
set asynchronous [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_tx_n latch_in*}]
# 8 ns from the pin to the first flop
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous
# no hold check on an asynchronous input
set_false_path -hold -from $asynchronous

# Elastic buffer crossings
# Pointers are Gray coded and change one bit a cycle, entries are read only after the pointer
# that covers them has passed its synchronizer, and the reset handshakes are single flops. Each
# source register therefore gets 8 ns from launch to capture in the other clock, without hold.
# Synthesis may rename a register and keep only the name of the net that it drives (two bits
# of each write_gray in run 008), so the pointer buses are also found by their nets where the
# netlist has them.
proc crossing {sources clock {pointers {}}} {
  set cells [get_cells $sources]
  set nets [get_nets -quiet $pointers]
  if {[llength $nets]} {
    set outputs [get_pins -of_objects $nets -filter "direction == output && lib_pin_name =~ Q*"]
    set cells [concat $cells [get_cells -of_objects $outputs]]
  }
  # 8 ns from launch to capture, whatever the clock latencies
  set_max_delay 8.0 -ignore_clock_latency -from $cells -to [get_clocks $clock]
  # no hold check between asynchronous clocks
  set_false_path -hold -from $cells -to [get_clocks $clock]
}

# Synthesis may merge equal registers of the four ports, so each pattern covers all four.
# receive buffers, rx_clkN into clk_core: write pointer, writer reset, entries
crossing {receive[*].u_buffer.write_gray* receive[*].u_buffer.write_reset* receive[*].u_buffer.g_entry*} clk_core \
  {receive[*].u_buffer.write_gray[*]}

# transmit buffers, clk_core into tx_clk: write pointer, writer request, entries
crossing {transmit[*].u_buffer.write_gray* transmit[*].u_buffer.write_request* transmit[*].u_buffer.g_entry*} tx_clk \
  {transmit[*].u_buffer.write_gray[*]}

# transmit buffers, tx_clk into clk_core: read pointer, reader handshake, MAC busy flag, underrun count
crossing {transmit[*].u_buffer.read_gray* transmit[*].u_buffer.read_acknowledge* transmit[*].u_buffer.adopt*
  transmit[*].u_mac.busy* transmit[*].u_mac.underrun_gray*} clk_core \
  {transmit[*].u_buffer.read_gray[*]}
