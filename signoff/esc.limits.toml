# Sign-off limits of the esc frame-processing block, from its specification
kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells: twice the planned 39,000, because synthesis settings alone move the count by half
cells = 78000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
# Gray buses and asynchronous inputs, launch to capture
max_delay_ns = 8.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# MII receive: setup 8 ns and hold 6 ns at the pins, to RX_CLK
[[timing.port]]
name = ["mii*_rxd", "mii*_rx_dv", "mii*_rx_er"]
modes = ["func"]
input_ns = [6.0, 32.0]
against = "pin"

# MII transmit: clock-to-out 2 to 20 ns at the pins, from tx_clk
[[timing.port]]
name = ["mii*_txd", "mii*_tx_en"]
modes = ["func"]
output_ns = [-2.0, 20.0]
against = "pin"

# Register port, SYNC and interrupt
[[timing.port]]
name = ["reg_*", "sync_out", "irq"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# MCU flash bus
[[timing.port]]
name = ["flash_in", "flash_out"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Scan ports in every mode: 40% of the period of their clock outside
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in scan shift: 40% of the 40 ns shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads at the block boundary, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_forward_mbps"
min = 99.9

[[goal]]
figure = "bench_latency_max_ns"
max = 600.0

[[goal]]
figure = "bench_latency_spread_ns"
max = 60.0

# Outline at RTL freeze: die 2,572.32 x 1,732.64 um (4,456,905 um2), a 1.5:1 core at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4450000.0
max = 4460000.0
