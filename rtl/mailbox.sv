// Hand-over state of one mailbox buffer and its sync manager registers. A thread takes
// the buffer only with an access to its first byte while nobody owns it and the state
// allows it; every access of a thread that does not own it is ignored, so a datagram
// that starts inside the buffer takes nothing. The owner's access to the last byte
// freezes the buffer (settling) until its frame is judged. A frame that ends good waits
// for its transmit port to report the frame sent, and commits if the port sent it whole
// with a good FCS. A transmit reset before that drops it. The MCU side changes the state
// at once.

module mailbox #(
  parameter bit READ_MAILBOX = 1'b0
) (
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic [3:0]       thread_access,
  input  logic [3:0]       thread_first,
  input  logic [3:0]       thread_last,
  output logic [3:0]       thread_deny,
  input  logic [3:0]       frame_end,
  input  logic [3:0]       frame_good,
  input  logic [3:0][1:0]  frame_port,
  input  logic [3:0]       tx_sent,
  input  logic [3:0]       tx_sent_whole,
  input  logic             tx_reset,

  input  logic             host_last,
  output logic             full,

  input  logic [3:0][11:0] treg_addr,
  output logic [3:0][7:0]  treg_rdata,
  input  logic [11:2]      hreg_addr,
  output logic [31:0]      hreg_rdata
);

  localparam logic [11:0] BASE = READ_MAILBOX ? 12'h808 : 12'h800;
  localparam logic [7:0] START_HIGH = READ_MAILBOX ? 8'h34 : 8'h30;
  localparam logic [7:0] CONTROL = READ_MAILBOX ? 8'h22 : 8'h26;

  logic       owned;
  logic [1:0] owner;
  logic       settling;
  logic       committing;
  logic [1:0] commit_port;
  logic       port_sent;
  logic [1:0] reset_age;
  logic       state_allows;
  logic [3:0] allowed;
  logic [3:0] first_access;
  logic [3:0] lower_first;
  logic       owner_end;
  logic       owner_good;

  // Access decision, in the thread's request cycle
  assign state_allows = READ_MAILBOX ? full : ~full;

  assign first_access = thread_access & thread_first;

  // Only a first-byte access can compete for a free buffer; the lowest thread wins
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      lower_first[t] = 1'b0;
      for (int u = 0; u < 4; u++) begin
        lower_first[t] = lower_first[t] | ((u < t) & first_access[u]);
      end
      allowed[t] = thread_access[t] & state_allows & ~settling & (owned ? (owner == 2'(t)) : (first_access[t] & ~lower_first[t]));
      thread_deny[t] = thread_access[t] & ~allowed[t];
    end
  end

  assign owner_end = owned & ~committing & frame_end[owner];
  assign owner_good = frame_good[owner];
  assign port_sent = tx_sent[commit_port];

  // Ownership and hand-over
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      owned <= 1'b0;
      owner <= 2'd0;
      settling <= 1'b0;
      committing <= 1'b0;
      commit_port <= 2'd0;
      reset_age <= 2'd0;
    end else begin
      if (|allowed) begin
        owned <= 1'b1;
      end
      for (int t = 3; t >= 0; t--) begin
        if (allowed[t]) begin
          owner <= 2'(t);
        end
      end
      if (|(allowed & thread_last)) begin
        settling <= 1'b1;
      end

      if (owner_end & (~settling | ~owner_good)) begin
        owned <= 1'b0;
        settling <= 1'b0;
      end
      if (owner_end & settling & owner_good) begin
        committing <= 1'b1;
        commit_port <= frame_port[owner];
      end

      // A frame sent just before a transmit reset can reach us up to a cycle after the
      // reset, through a synchronizer of its own, so the drop waits three cycles of reset.
      if (committing & (port_sent | (reset_age == 2'd3))) begin
        committing <= 1'b0;
        owned <= 1'b0;
        settling <= 1'b0;
      end
      if (committing & port_sent & tx_sent_whole[commit_port]) begin
        full <= ~READ_MAILBOX;
      end
      reset_age <= (committing & tx_reset) ? reset_age + 2'(reset_age != 2'd3) : 2'd0;

      if (host_last) begin
        full <= READ_MAILBOX;
      end
    end
  end

  // Sync manager registers
  logic [7:0] status;

  assign status = {4'd0, full, 3'd0};

  for (genvar t = 0; t < 4; t++) begin : thread_read
    logic [11:0] address;
    logic [7:0]  value;

    assign address = treg_addr[t];

    always_comb begin
      value = 8'd0;
      if (address[11:3] == BASE[11:3]) begin
        case (address[2:0])
          3'd1: value = START_HIGH;
          3'd3: value = 8'h04;
          3'd4: value = CONTROL;
          3'd5: value = status;
          default: value = 8'd0;
        endcase
      end
    end

    assign treg_rdata[t] = value;
  end

  always_comb begin
    hreg_rdata = 32'd0;
    if (hreg_addr[11:3] == BASE[11:3]) begin
      hreg_rdata = hreg_addr[2] ? {16'd0, status, CONTROL} : {8'h04, 8'h00, START_HIGH, 8'h00};
    end
  end

  // Assertions, left out of the four-state Icarus run, which has no concurrent ones
`ifndef __ICARUS__
  // A free buffer goes only to an access of its first byte
  assert property (@(posedge clk_core)
    !(~owned & (|allowed)) || (|(allowed & thread_first)));
`endif

endmodule
