// Four-state run of the esc netlist: no control output unknown once reset has acted
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 12.0;
  localparam real PORT_PERIOD = 40.0;
  localparam real RESET_ACTED = 200.0;
  localparam real RESET_END = 480.5;
  localparam int  OUTPUTS = 14;
  localparam int  FRAME_BYTES = 64;

  // Clocks at their functional periods, with unrelated phases
  reg clk_core = 1'b0;
  reg tx_clk = 1'b0;
  reg [3:0] rx_clk = 4'b0000;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial #7.0 forever #(PORT_PERIOD / 2) tx_clk = ~tx_clk;
  for (genvar p = 0; p < 4; p++) begin : port_clock
    initial #(3.0 + 8.0 * p) forever #(PORT_PERIOD / 2) rx_clk[p] = ~rx_clk[p];
  end

  reg          reset_n = 1'b0;
  reg  [3:0]   rxd [0:3];
  reg  [3:0]   rx_dv = 4'h0;
  reg  [3:0]   rx_er = 4'h0;
  wire [3:0]   txd [0:3];
  wire [3:0]   tx_en;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [15:2]  reg_addr = '0;
  reg  [3:0]   reg_be = 4'h0;
  reg  [31:0]  reg_wdata = '0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  reg  [1:0]   latch_in = 2'b00;
  wire [1:0]   sync_out;
  wire         irq;
  reg  [139:0] flash_in = '0;
  wire [139:0] flash_out;
  wire [12:0]  scan_out;

  initial for (int p = 0; p < 4; p++) rxd[p] = 4'h0;

  esc dut (
    .clk_core   (clk_core),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .tx_clk     (tx_clk),
    .rst_core_n (reset_n),
    .rst_rx0_n  (reset_n),
    .rst_rx1_n  (reset_n),
    .rst_rx2_n  (reset_n),
    .rst_rx3_n  (reset_n),
    .rst_tx_n   (reset_n),
    .mii0_rxd   (rxd[0]),
    .mii0_rx_dv (rx_dv[0]),
    .mii0_rx_er (rx_er[0]),
    .mii1_rxd   (rxd[1]),
    .mii1_rx_dv (rx_dv[1]),
    .mii1_rx_er (rx_er[1]),
    .mii2_rxd   (rxd[2]),
    .mii2_rx_dv (rx_dv[2]),
    .mii2_rx_er (rx_er[2]),
    .mii3_rxd   (rxd[3]),
    .mii3_rx_dv (rx_dv[3]),
    .mii3_rx_er (rx_er[3]),
    .mii0_txd   (txd[0]),
    .mii0_tx_en (tx_en[0]),
    .mii1_txd   (txd[1]),
    .mii1_tx_en (tx_en[1]),
    .mii2_txd   (txd[2]),
    .mii2_tx_en (tx_en[2]),
    .mii3_txd   (txd[3]),
    .mii3_tx_en (tx_en[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_be     (reg_be),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .latch_in   (latch_in),
    .sync_out   (sync_out),
    .irq        (irq),
    .flash_in   (flash_in),
    .flash_out  (flash_out),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (13'h0),
    .scan_out   (scan_out)
  );

  // Unknown outputs, by output
  reg [139:0] unknown_bits [0:OUTPUTS-1];
  real        first_unknown [0:OUTPUTS-1];
  real        last_unknown [0:OUTPUTS-1];
  reg [127:0] output_name [0:OUTPUTS-1];
  integer     output_width [0:OUTPUTS-1];
  integer     samples = 0;
  integer     acknowledged = 0;

  initial begin
    output_name[0] = "reg_ack";
    output_width[0] = 1;
    output_name[1] = "reg_rdata";
    output_width[1] = 32;
    output_name[2] = "irq";
    output_width[2] = 1;
    output_name[3] = "sync_out";
    output_width[3] = 2;
    output_name[4] = "mii0_tx_en";
    output_width[4] = 1;
    output_name[5] = "mii1_tx_en";
    output_width[5] = 1;
    output_name[6] = "mii2_tx_en";
    output_width[6] = 1;
    output_name[7] = "mii3_tx_en";
    output_width[7] = 1;
    output_name[8] = "mii0_txd";
    output_width[8] = 4;
    output_name[9] = "mii1_txd";
    output_width[9] = 4;
    output_name[10] = "mii2_txd";
    output_width[10] = 4;
    output_name[11] = "mii3_txd";
    output_width[11] = 4;
    output_name[12] = "flash_out";
    output_width[12] = 140;
    output_name[13] = "scan_out";
    output_width[13] = 13;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_bits[i] = '0;
      first_unknown[i] = 0.0;
    end
  end

  task automatic check(input integer index, input [139:0] value);
    for (int bit_index = 0; bit_index < output_width[index]; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (unknown_bits[index] == 0) first_unknown[index] = $realtime;
        last_unknown[index] = $realtime;
        unknown_bits[index][bit_index] = 1'b1;
      end
    end
  endtask

  task automatic check_all(input bit core_edge);
    samples = samples + 1;
    check(0, reg_ack);
    if (reg_ack === 1'b1) begin
      if (core_edge) acknowledged = acknowledged + 1;
      check(1, reg_rdata);
    end
    check(2, irq);
    check(3, sync_out);
    for (int p = 0; p < 4; p++) begin
      check(4 + p, tx_en[p]);
      check(8 + p, txd[p]);
    end
    check(12, flash_out);
    // scan_out is left out: in functional mode it shows the last flop of each chain, which can
    // be a data flop without reset, and only the tester reads it, in shift.
  endtask

  // Outputs are sampled at falling edges, half a period after the flops change
  always @(negedge clk_core) if ($realtime >= RESET_ACTED) check_all(1);
  always @(negedge tx_clk) if ($realtime >= RESET_ACTED) check_all(0);

  // Flash bus and latch inputs keep moving
  always @(negedge clk_core) flash_in <= {$random, $random, $random, $random, $random};
  initial begin
    #3001.3 latch_in = 2'b01;
    #977.0 latch_in = 2'b11;
    #1500.0 latch_in = 2'b00;
  end

  // Register port accesses
  // After five lost accesses the rest are skipped, because each costs 20 cycles and the port is
  // then of no further use.
  integer accesses = 0;
  integer lost = 0;
  integer skipped = 0;

  task automatic access(input bit write, input [15:0] address, input [31:0] data);
    integer wait_cycles;
    if (lost >= 5) begin
      skipped = skipped + 1;
      return;
    end
    @(negedge clk_core);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address[15:2];
    reg_be = 4'hF;
    reg_wdata = data;
    accesses = accesses + 1;
    wait_cycles = 0;
    do begin
      @(negedge clk_core);
      wait_cycles = wait_cycles + 1;
    end while (reg_ack !== 1'b1 && wait_cycles < 20);
    if (reg_ack !== 1'b1) begin
      lost = lost + 1;
      if (write) $display("xcheck: no acknowledge for the write of 0x%04h within 20 cycles", address);
      else $display("xcheck: no acknowledge for the read of 0x%04h within 20 cycles", address);
    end
    reg_req = 1'b0;
  endtask

  // Every word of the documented register range, then memory, mailbox and interrupt
  task automatic register_traffic;
    for (int address = 'h0000; address < 'h0A00; address += 4) access(0, address, 0);
    access(0, 'h0F00, 0);
    access(1, 'h0204, 32'h0000_0200);
    for (int bank = 0; bank < 4; bank++) access(1, 'h1000 + 4 * bank, 32'hA5C3_0F00 + bank);
    for (int bank = 0; bank < 4; bank++) access(0, 'h1000 + 4 * bank, 0);
    access(1, 'h3400, 32'h1234_5678);
    access(0, 'h3800, 0);
    access(0, 'h0110, 0);
    access(0, 'h0220, 0);
  endtask

  // One frame into port 0 after the links are up; it leaves on the next open port
  reg [7:0] frame [0:FRAME_BYTES-1];
  integer   tx_nibbles [0:3];

  function automatic [31:0] crc32(input integer count);
    reg [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ frame[i];
      for (int j = 0; j < 8; j++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic send_frame;
    reg [31:0] fcs;
    for (int i = 0; i < FRAME_BYTES - 4; i++) frame[i] = 8'h30 + i;
    for (int i = 0; i < 6; i++) frame[i] = 8'hFF;
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    fcs = crc32(FRAME_BYTES - 4);
    for (int i = 0; i < 4; i++) frame[FRAME_BYTES - 4 + i] = fcs[8 * i +: 8];
    @(negedge rx_clk[0]);
    rx_dv[0] = 1'b1;
    for (int i = 0; i < 15; i++) begin
      rxd[0] = 4'h5;
      @(negedge rx_clk[0]);
    end
    rxd[0] = 4'hD;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      @(negedge rx_clk[0]);
      rxd[0] = frame[i][3:0];
      @(negedge rx_clk[0]);
      rxd[0] = frame[i][7:4];
    end
    @(negedge rx_clk[0]);
    rx_dv[0] = 1'b0;
    rxd[0] = 4'h0;
  endtask

  initial for (int p = 0; p < 4; p++) tx_nibbles[p] = 0;
  always @(posedge tx_clk)
    for (int p = 0; p < 4; p++) if (tx_en[p] === 1'b1) tx_nibbles[p] = tx_nibbles[p] + 1;

  // Reset, traffic, verdict
  integer failed;

  initial begin
    #(RESET_END) reset_n = 1'b1;
    repeat (40) @(negedge clk_core);
    access(1, 'h0F00, 32'h0000_000F);
    fork
      register_traffic();
      send_frame();
    join
    repeat (100) @(negedge tx_clk);

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_bits[i] != 0) begin
        failed = failed + 1;
        $write("xcheck: unknown %0s bits", output_name[i]);
        for (int b = output_width[i] - 1; b >= 0; b--) if (unknown_bits[i][b]) $write(" %0d", b);
        $display(" from %0.1f to %0.1f ns", first_unknown[i], last_unknown[i]);
      end
    end
    for (int p = 0; p < 4; p++) $display("xcheck: mii%0d_tx_en high for %0d tx_clk cycles", p, tx_nibbles[p]);
    $display({"xcheck: %0d samples from %0.1f to %0.1f ns, %0d accesses, %0d acknowledged, ",
              "%0d without acknowledge, %0d skipped"},
             samples, RESET_ACTED, $realtime, accesses, acknowledged, lost, skipped);
    if (lost) failed = failed + 1;
    if (failed) $display("xcheck: FAIL %0d outputs unknown or accesses lost", failed);
    else $display("xcheck: PASS no control output unknown after reset");
    $finish;
  end

endmodule
