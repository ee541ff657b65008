// Scan shift through all 13 chains of the esc netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 13;
  localparam int MAX_BITS = 32768;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD = 40.0;

  reg          shift_clock = 1'b0;
  reg          reset_n = 1'b0;
  reg  [12:0]  scan_in = '0;
  wire [12:0]  scan_out;

  // Every clock runs from the one shift clock, as on the tester
  esc dut (
    .clk_core   (shift_clock),
    .rx_clk0    (shift_clock),
    .rx_clk1    (shift_clock),
    .rx_clk2    (shift_clock),
    .rx_clk3    (shift_clock),
    .tx_clk     (shift_clock),
    .rst_core_n (reset_n),
    .rst_rx0_n  (reset_n),
    .rst_rx1_n  (reset_n),
    .rst_rx2_n  (reset_n),
    .rst_rx3_n  (reset_n),
    .rst_tx_n   (reset_n),
    .mii0_rxd   (4'h0),
    .mii0_rx_dv (1'b0),
    .mii0_rx_er (1'b0),
    .mii1_rxd   (4'h0),
    .mii1_rx_dv (1'b0),
    .mii1_rx_er (1'b0),
    .mii2_rxd   (4'h0),
    .mii2_rx_dv (1'b0),
    .mii2_rx_er (1'b0),
    .mii3_rxd   (4'h0),
    .mii3_rx_dv (1'b0),
    .mii3_rx_er (1'b0),
    .mii0_txd   (),
    .mii0_tx_en (),
    .mii1_txd   (),
    .mii1_tx_en (),
    .mii2_txd   (),
    .mii2_tx_en (),
    .mii3_txd   (),
    .mii3_tx_en (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (14'h0),
    .reg_be     (4'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (),
    .reg_rdata  (),
    .latch_in   (2'b00),
    .sync_out   (),
    .irq        (),
    .flash_in   (140'h0),
    .flash_out  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  reg [31:0]         chain_length [0:CHAINS-1];
  reg [MAX_BITS-1:0] pattern [0:CHAINS-1];
  integer            compared [0:CHAINS-1];
  integer            mismatches [0:CHAINS-1];
  integer            unknowns [0:CHAINS-1];
  integer            first_error [0:CHAINS-1];
  integer            ones [0:CHAINS-1];
  reg [1023:0]       lengths_file;
  integer            longest;
  integer            shifts;
  integer            seed;
  reg [31:0]         random;
  integer            chain;
  integer            cycle;
  integer            failed;
  reg                expected;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: FAIL no +lengths file given");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) chain_length[chain] = 32'hx;
    $readmemh(lengths_file, chain_length);

    // Patterns, long enough to pass the longest chain and then some
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_length[chain] === 1'bx || chain_length[chain] == 0) begin
        $display("scan: FAIL no length read for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    shifts = longest + PATTERN_BITS;
    if (shifts > MAX_BITS) begin
      $display("scan: FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
    seed = 7;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < shifts; cycle = cycle + 1) begin
        random = $random(seed);
        pattern[chain][cycle] = random[16];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      ones[chain] = 0;
    end

    // Reset pulse, which test_mode takes straight to the flops
    #(PERIOD);
    reset_n = 1'b1;
    #(PERIOD);

    // Shift: bit p-L comes out after shift edge p
    for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern[chain][0];
    for (cycle = 1; cycle <= shifts; cycle = cycle + 1) begin
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length[chain]) begin
          expected = pattern[chain][cycle - chain_length[chain]];
          compared[chain] = compared[chain] + 1;
          ones[chain] = ones[chain] + expected;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        if (cycle < shifts) scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Results by chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] || unknowns[chain] || compared[chain] < PATTERN_BITS
          || ones[chain] == 0 || ones[chain] == compared[chain]) begin
        failed = failed + 1;
        $display({"scan: FAIL chain %0d length %0d: %0d bits compared, %0d wrong, %0d unknown, ",
                  "first at shift %0d"}, chain, chain_length[chain], compared[chain], mismatches[chain],
                 unknowns[chain], first_error[chain]);
      end else begin
        $display("scan: pass chain %0d length %0d: %0d bits compared, %0d ones",
                 chain, chain_length[chain], compared[chain], ones[chain]);
      end
    end
    if (failed) $display("scan: FAIL %0d of %0d chains after %0d shifts", failed, CHAINS, shifts);
    else $display("scan: PASS %0d chains after %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
