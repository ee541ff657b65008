// MCU flash bus pass-through, one clk_core register stage
module flash_stage (
  input  logic         clk_core,
  input  logic [139:0] flash_in,
  output logic [139:0] flash_out
);

  // The stage has no reset, because the bus belongs to the MCU and carries no state of ours.
  always_ff @(posedge clk_core)
    flash_out <= flash_in;

endmodule
