// Transmit elastic buffer of one port, from clk_core into tx_clk.
// A thread writes entries into eight clock-gated registers and advances a Gray write pointer,
// which tx_clk samples through three flops. The tx_clk side offers the head entry and a look at
// the one behind it, and signals start four cycles after a frame's SOF entry has become visible.
// After a core reset the writer waits until the tx side has cleared its read pointer, after a tx
// reset the tx side skips what is stored. The read pointer, the MAC's busy flag and its underrun
// count cross back into clk_core, where tx_busy tells port routing that the port is in use.
module tx_buffer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        tx_wr,
  input  logic [10:0] tx_entry,
  output logic        tx_in_reset,
  output logic [7:0]  underrun_count,
  output logic        tx_busy,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        test_mode,
  output logic        head_valid,
  output logic [10:0] head_entry,
  output logic        next_valid,
  output logic        next_eof,
  output logic        next_tag,
  output logic        start,
  input  logic        head_read,
  output logic        tx_clear,
  output logic        core_request,
  input  logic [7:0]  underrun_gray,
  input  logic        mac_busy
);

  localparam logic [2:0] START_CYCLES = 3'd4;

  // Three-bit pointers are enough: a frame starts with a few entries inside the buffer, and the
  // two ends run at one byte per 80 ns within 200 ppm of each other.
  function automatic logic [2:0] gray_to_index(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] index_to_gray(input logic [2:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [7:0] count_from_gray(input logic [7:0] gray);
    logic [7:0] count;
    count[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  // Writer reset: we accept no entry until the tx side has seen the request and cleared its read
  // pointer, because a short core reset could otherwise pass unseen there. The settle flop keeps
  // the underrun count masked until a count cleared by that request has come through.
  logic       write_request;
  logic       write_settle;
  logic       acknowledge_seen;
  logic       adopt_seen;
  logic       idle_wait;
  logic       read_acknowledge;
  logic [2:0] adopt;

  sync_2ff u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (read_acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_adopt_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (adopt[2]),
    .q     (adopt_seen)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b1;
      write_settle  <= 1'b1;
    end else begin
      write_request <= write_request && !acknowledge_seen;
      write_settle  <= write_request;
    end
  end

  assign tx_in_reset = write_request || write_settle || adopt_seen || idle_wait;

  // write pointer, opened at the first SOF entry after a reset of either side
  logic [2:0] write_gray;
  logic [2:0] write_index;
  logic       write_open;
  logic       write_accept;

  assign write_index  = gray_to_index(write_gray);
  assign write_accept = tx_wr && !tx_in_reset && (write_open || tx_entry[10]);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_gray <= 3'b000;
      write_open <= 1'b0;
    end else begin
      if (write_accept) begin
        write_gray <= index_to_gray(write_index + 3'd1);
      end
      if (tx_in_reset) begin
        write_open <= 1'b0;
      end else if (write_accept) begin
        write_open <= 1'b1;
      end
    end
  end

  // entry registers
  wire [7:0][10:0] entries;
  wire [7:0][1:0]  entry_kinds;
  genvar           slot;

  for (slot = 0; slot < 8; slot++) begin : g_entry
    logic        gated_clk;
    logic [10:0] value;

    clock_gate u_gate (
      .clk       (clk_core),
      .enable    (write_accept && write_index == slot),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= tx_entry;
    end

    assign entries[slot]     = value;
    assign entry_kinds[slot] = value[9:8];
  end

  // underrun count into clk_core, three stages as for the pointer
  logic [7:0] underrun_core;

  sync_2ff #(
    .WIDTH  (8),
    .STAGES (3)
  ) u_underrun_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (underrun_gray),
    .q     (underrun_core)
  );

  assign underrun_count = tx_in_reset ? 8'h00 : count_from_gray(underrun_core);

  // The request and pointer chains have no reset, so that they still follow the core side while
  // the tx side is in reset. The pointer chain is a stage longer than the request chain, so that a
  // pointer cleared by a core reset never arrives before the request.
  logic       request_seen;
  logic [2:0] write_gray_tx;

  sync_2ff u_request_sync (
    .clk   (tx_clk),
    .rst_n (1'b1),
    .d     (write_request),
    .q     (request_seen)
  );

  sync_2ff #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_pointer_sync (
    .clk   (tx_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_tx)
  );

  // Reader reset: for three cycles after release we follow the synchronized write pointer, so that
  // everything written before the core side saw the reset is skipped.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      adopt            <= 3'b111;
      read_acknowledge <= 1'b0;
    end else begin
      adopt            <= {adopt[1:0], 1'b0};
      read_acknowledge <= request_seen;
    end
  end

  assign tx_clear = adopt[2] || request_seen;
  assign core_request = request_seen;

  // read side
  logic [2:0]  read_gray;
  logic [2:0]  read_index;
  logic [2:0]  next_gray;
  logic [2:0]  next_index;
  logic [1:0]  next_kind;

  assign read_index = gray_to_index(read_gray);
  assign next_index = read_index + 3'd1;
  assign next_gray  = index_to_gray(next_index);
  assign head_valid = !tx_clear && write_gray_tx != read_gray;
  assign head_entry = entries[read_index];
  assign next_valid = head_valid && write_gray_tx != next_gray;
  assign next_kind  = entry_kinds[next_index];
  assign next_eof   = next_valid && next_kind[1];
  assign next_tag   = next_valid && next_kind[0];

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_gray <= 3'b000;
    end else if (request_seen) begin
      read_gray <= 3'b000;
    end else if (adopt[2]) begin
      read_gray <= write_gray_tx;
    end else if (head_read && head_valid) begin
      read_gray <= next_gray;
    end
  end

  // start threshold
  logic [2:0] start_count;

  assign start = start_count == START_CYCLES;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      start_count <= 3'd0;
    end else if (tx_clear || !head_valid || !head_entry[10] || head_read) begin
      start_count <= 3'd0;
    end else if (!start) begin
      start_count <= start_count + 3'd1;
    end
  end

  // Transmitter activity in clk_core. The read pointer takes three flops like the write pointer,
  // so a pointer disturbed by a tx reset comes after the adopt indication.
  logic [2:0] read_gray_core;
  logic       mac_busy_core;
  logic       pending;

  sync_2ff #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_read_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  sync_2ff u_mac_busy_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (mac_busy),
    .q     (mac_busy_core)
  );

  assign pending = write_gray != read_gray_core;

  // tx_busy has no gap inside a frame. The SOF write raises it and the stored entries hold it.
  // The MAC raises busy while that SOF waits at the head, at least four tx_clk cycles (160 ns)
  // before reading it, so busy arrives here through two flops long before the read pointer passes
  // the SOF through three. Busy then lasts until 24 cycles after TX_EN falls, and any entry of the
  // frame still stored after that keeps pending high. The write itself counts, so that a release
  // in the cycle of the frame's last write already sees that entry.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tx_busy <= 1'b0;
    end else begin
      tx_busy <= write_accept || pending || mac_busy_core;
    end
  end

  // After either reset we keep tx_in_reset until both pointers and the busy flag have settled, so
  // that tx_busy never shows a reset's leftovers once the port is offered again.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      idle_wait <= 1'b1;
    end else if (write_request || adopt_seen) begin
      idle_wait <= 1'b1;
    end else if (!pending && !mac_busy_core) begin
      idle_wait <= 1'b0;
    end
  end

endmodule
