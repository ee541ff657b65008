// AL event request and the MCU al_irq
module irq (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        al_control_event,
  input  logic        latch_event,
  input  logic        sync0_event,
  input  logic        sync1_event,
  input  logic        write_mbx_full,
  input  logic        read_mbx_full,
  input  logic [31:0] al_event_mask,

  output logic [31:0] al_event_request,
  output logic        al_irq
);

  // AL event request bits
  always_comb begin
    al_event_request = '0;
    al_event_request[0] = al_control_event;
    al_event_request[2] = latch_event;
    al_event_request[3] = sync0_event;
    al_event_request[4] = sync1_event;
    al_event_request[8] = write_mbx_full;
    al_event_request[9] = ~read_mbx_full;
  end

  // Registered al_irq
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      al_irq <= 1'b0;
    else
      al_irq <= |(al_event_request & al_event_mask);

endmodule
