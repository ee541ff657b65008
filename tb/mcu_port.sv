`timescale 1ns/1ps

// MCU side of the register port
module mcu_port (
  input  logic        clk_core,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:2] reg_addr,
  output logic [3:0]  reg_be,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import esc_tb_pkg::*;

  bit busy;
  int waiting;
  int timeout_cycles;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_be = '0;
    reg_wdata = '0;
    busy = 0;
    waiting = 0;
    timeout_cycles = 2000;
  end

  // We sample reg_ack on the falling edge, because Verilator resumes a process that waits
  // on the rising edge only after the design's registers have taken their new values
  task automatic access(input bit write, input logic [15:0] address, input logic [3:0] enables,
                        input logic [31:0] data, output logic [31:0] result);
    int waited;
    waiting++;
    while (busy)
      @(posedge clk_core);
    waiting--;
    busy = 1;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address[15:2];
    reg_be <= enables;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);
    result = reg_rdata;
    @(posedge clk_core);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    if (waited >= timeout_cycles)
      fail($sformatf("mcu: no reg_ack within %0d cycles at 0x%04h", timeout_cycles, address));
    busy = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] result, input logic [3:0] enables = 4'hF);
    access(0, address, enables, 32'd0, result);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] enables = 4'hF);
    logic [31:0] unused;
    access(1, address, enables, data, unused);
  endtask

endmodule
