// Process-memory bank: one 512x32 macro with byte write mask, and a port-0 read register
module pm_bank (
  input  logic        clk_core,
  input  logic        enable0,
  input  logic        write0,
  input  logic [3:0]  mask0,
  input  logic [8:0]  address0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk_core),
    .csb0(~enable0),
    .web0(~write0),
    .wmask0(mask0),
    .addr0(address0),
    .din0(wdata0),
    .dout0(dout0),
    .clk1(clk_core),
    .csb1(~enable1),
    .addr1(address1),
    .dout1(rdata1)
  );

  // Port-0 read data is registered here, at the edge after the read, so that the register
  // can sit at the data pins. Port 0 faces the core edge, and its data would not reach the
  // arbiter in the half cycle after the falling edge.
  always_ff @(posedge clk_core) begin
    rdata0 <= dout0;
  end

endmodule
