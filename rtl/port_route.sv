// Loop control. At SOF a thread gets the first open port after its own, in port
// order, and claims it. The claim lasts until the thread has released it at its
// frame end and the port's transmitter is idle again, and meanwhile only the owner
// may take the port for its next frame. A thread whose own port is closed, or whose
// port is held by another thread or still busy, is refused. The TX entries of each
// thread are passed to the port that it has claimed.

module port_route (
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic [7:0]       loop_control,
  input  logic [3:0]       link,
  output logic [3:0]       port_open,

  input  logic [3:0]       route_req,
  input  logic [3:0]       route_release,
  input  logic [3:0]       tx_busy,
  output logic [3:0][1:0]  route_port,
  output logic [3:0]       route_ok,
  output logic [3:0]       route_pass_port0,

  input  logic [3:0]       thread_tx_wr,
  input  logic [3:0][10:0] thread_tx_entry,
  output logic [3:0]       tx_wr,
  output logic [3:0][10:0] tx_entry
);

  logic [3:0]      claimed;
  logic [3:0][1:0] owner;
  logic [3:0]      released;
  logic            port0_auto_closed;
  logic [3:0]      contender;

  // Loop state per port: 0 and 1 auto, 2 open, 3 closed
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_open[p] = (loop_control[2 * p +: 2] == 2'd2) | (~loop_control[2 * p + 1] & link[p]);
    end
  end

  assign port0_auto_closed = ~loop_control[1] & ~link[0];

  // Route of each thread: ports N+1, N+2, N+3 in order, else N itself
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic found;
      logic passed_port0;
      found = 1'b0;
      passed_port0 = 1'b0;
      route_port[t] = 2'(t);
      for (int k = 1; k < 4; k++) begin
        if (~found & port_open[(t + k) % 4]) begin
          found = 1'b1;
          route_port[t] = 2'((t + k) % 4);
        end
        if (~found & ((t + k) % 4 == 0)) begin
          passed_port0 = 1'b1;
        end
      end
      route_pass_port0[t] = passed_port0 & port0_auto_closed;
    end
  end

  // Claims; the lowest thread wins a free port asked for twice in one cycle
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [1:0] port;
      port = route_port[t];
      contender[t] = route_req[t] & port_open[t] & (claimed[port] ? (owner[port] == 2'(t)) : ~tx_busy[port]);
    end
    for (int t = 0; t < 4; t++) begin
      route_ok[t] = contender[t];
      for (int u = 0; u < 4; u++) begin
        if ((u < t) & contender[u] & (route_port[u] == route_port[t])) begin
          route_ok[t] = 1'b0;
        end
      end
    end
  end

  // A released claim is held until tx_busy falls. The test waits a cycle after the
  // release, so that the frame's last TX entry is already counted in tx_busy.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 4'd0;
      owner <= '0;
      released <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (claimed[p] & route_release[owner[p]]) begin
          released[p] <= 1'b1;
        end
        if (claimed[p] & released[p] & ~tx_busy[p]) begin
          claimed[p] <= 1'b0;
          released[p] <= 1'b0;
        end
      end
      for (int t = 0; t < 4; t++) begin
        if (route_ok[t]) begin
          claimed[route_port[t]] <= 1'b1;
          owner[route_port[t]] <= 2'(t);
          released[route_port[t]] <= 1'b0;
        end
      end
    end
  end

  // TX entries to the claimed port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tx_wr[p] = claimed[p] & ~released[p] & thread_tx_wr[owner[p]];
      tx_entry[p] = thread_tx_entry[owner[p]];
    end
  end

endmodule
