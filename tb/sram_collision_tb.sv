`timescale 1ns/1ps

// Masked port-0 write and port-1 read of one word in one cycle, on the kit's SRAM model alone
module sram_collision_tb;

  logic clk = 1'b0;
  logic csb0 = 1'b1;
  logic web0 = 1'b1;
  logic [3:0] wmask0 = 4'h0;
  logic [8:0] addr0 = '0;
  logic [31:0] din0 = '0;
  logic [31:0] dout0;
  logic csb1 = 1'b1;
  logic [8:0] addr1 = '0;
  logic [31:0] dout1;
  int errors = 0;
  int new_lanes = 0;
  int old_lanes = 0;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
    .clk1(clk), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );

  // 83.33 MHz, as clk_core
  always #6.0 clk = ~clk;

  // Inputs change just after the rising edge, as from the design's flops
  task automatic cycle(bit write, logic [3:0] mask, logic [8:0] write_address, logic [31:0] data,
                       bit read, logic [8:0] read_address);
    @(posedge clk);
    #0.5;
    csb0 = !write;
    web0 = !write;
    wmask0 = mask;
    addr0 = write_address;
    din0 = data;
    csb1 = !read;
    addr1 = read_address;
  endtask

  task automatic idle();
    cycle(0, 4'h0, '0, '0, 0, '0);
  endtask

  // Read data as the design registers it, at the rising edge after the read
  task automatic read_word(logic [8:0] address, output logic [31:0] value);
    cycle(0, 4'h0, '0, '0, 1, address);
    idle();
    #(-0.5 + 12.0 - 0.6);
    value = dout1;
  endtask

  initial begin
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] seen;
    logic [31:0] stored;
    logic [31:0] expected;
    old_word = 32'h4433_2211;
    new_word = 32'hDDCC_BBAA;

    for (int mask = 0; mask < 16; mask++) begin
      logic [8:0] address;
      address = 9'(17 + mask);
      cycle(1, 4'hF, address, old_word, 0, '0);
      idle();
      idle();

      // The colliding cycle, and its read data at the next rising edge
      cycle(1, 4'(mask), address, new_word, 1, address);
      idle();
      #(-0.5 + 12.0 - 0.6);
      seen = dout1;
      idle();
      read_word(address, stored);

      for (int lane = 0; lane < 4; lane++) begin
        expected[8*lane +: 8] = mask[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
        if (mask[lane] && seen[8*lane +: 8] === new_word[8*lane +: 8])
          new_lanes++;
        if (mask[lane] && seen[8*lane +: 8] === old_word[8*lane +: 8])
          old_lanes++;
      end
      $display("mask %04b: read in the write's cycle %08h, word afterwards %08h, spec %08h", mask[3:0], seen,
               stored, expected);
      if (stored !== expected) begin
        errors++;
        $display("FAIL: word afterwards %08h, expected %08h", stored, expected);
      end
      for (int lane = 0; lane < 4; lane++)
        if (!mask[lane] && seen[8*lane +: 8] !== old_word[8*lane +: 8]) begin
          errors++;
          $display("FAIL: lane %0d outside the mask read %02h, stored %02h", lane, seen[8*lane +: 8],
                   old_word[8*lane +: 8]);
        end
    end

    $display("written lanes read new %0d times, old %0d times, of 32", new_lanes, old_lanes);
    if (errors == 0)
      $display("PASS: lanes outside the mask read the stored bytes and the write lands whole");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
