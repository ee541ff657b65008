// Receive elastic buffer of one port, from rx_clk into clk_core.
// The receive MAC writes at most one entry per rx_clk edge into eight clock-gated registers and
// advances a Gray write pointer, which clk_core samples through three flops. The core side presents
// at most one entry per cycle in registered outputs and stamps the system time on each SOF entry.
// After a core reset the core side skips what is stored, and after an rx reset both pointers
// restart from zero.
module rx_buffer (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        entry_write,
  input  logic [10:0] entry,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] system_time,
  output logic        rx_valid,
  output logic        rx_sof,
  output logic        rx_eof,
  output logic        rx_err,
  output logic [7:0]  rx_data,
  output logic [63:0] rx_time,
  output logic        rx_in_reset
);

  // Three-bit pointers are enough because the buffer never fills: we write at most one entry per
  // 40 ns and the core side drains one per 12 ns without backpressure.
  function automatic logic [2:0] gray_to_index(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] gray_next(input logic [2:0] gray);
    logic [2:0] index;
    index = gray_to_index(gray) + 3'd1;
    return index ^ (index >> 1);
  endfunction

  // Writer reset flag for the core side. An rx reset lasts at least one rx_clk period, which is
  // longer than the core side takes to see it, so the writer need not wait for an answer.
  logic write_reset;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_reset <= 1'b1;
    end else begin
      write_reset <= 1'b0;
    end
  end

  // write pointer, opened at the first SOF entry after a reset
  logic [2:0] write_gray;
  logic [2:0] write_index;
  logic       write_open;
  logic       write_accept;

  assign write_index  = gray_to_index(write_gray);
  assign write_accept = entry_write && (write_open || entry[10]);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_gray <= 3'b000;
      write_open <= 1'b0;
    end else if (write_accept) begin
      write_gray <= gray_next(write_gray);
      write_open <= 1'b1;
    end
  end

  // entry registers
  wire [7:0][10:0] entries;
  genvar           slot;

  for (slot = 0; slot < 8; slot++) begin : g_entry
    logic        gated_clk;
    logic [10:0] value;

    clock_gate u_gate (
      .clk       (rx_clk),
      .enable    (write_accept && write_index == slot),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= entry;
    end

    assign entries[slot] = value;
  end

  // The request and pointer chains have no reset, so that they still follow the rx side while the
  // core side is in reset. The pointer chain is a stage longer than the request chain, so that a
  // pointer cleared by an rx reset never arrives before the request.
  logic       request_seen;
  logic [2:0] write_gray_core;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (write_reset),
    .q     (request_seen)
  );

  sync_2ff #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_pointer_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Reader reset: for three cycles after release we follow the synchronized write pointer, so that
  // everything written before the reset is skipped. Three cycles cover the pointer chain.
  logic [2:0] adopt;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      adopt <= 3'b111;
    end else begin
      adopt <= {adopt[1:0], 1'b0};
    end
  end

  assign rx_in_reset = adopt[2] || request_seen;

  // read side
  logic [2:0]  read_gray;
  logic [10:0] head;
  logic        head_valid;

  assign head       = entries[gray_to_index(read_gray)];
  assign head_valid = !rx_in_reset && write_gray_core != read_gray;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_gray <= 3'b000;
      rx_valid  <= 1'b0;
    end else begin
      rx_valid <= head_valid;
      if (request_seen) begin
        read_gray <= 3'b000;
      end else if (adopt[2]) begin
        read_gray <= write_gray_core;
      end else if (head_valid) begin
        read_gray <= gray_next(read_gray);
      end
    end
  end

  // output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk_core),
    .enable    (head_valid),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sof  <= 1'b0;
      rx_eof  <= 1'b0;
      rx_err  <= 1'b0;
      rx_data <= 8'h00;
    end else begin
      rx_sof  <= head[10];
      rx_eof  <= head[9];
      rx_err  <= head[8];
      rx_data <= head[7:0];
    end
  end

  // arrival time of the frame
  logic time_clk;

  clock_gate u_time_gate (
    .clk       (clk_core),
    .enable    (head_valid && head[10]),
    .test_mode (test_mode),
    .gated_clk (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_time <= 64'h0;
    end else begin
      rx_time <= system_time;
    end
  end

endmodule
