// Transmit elastic buffer of one port, from clk_core into tx_clk.
// A thread writes entries into sixteen clock-gated registers and advances a Gray write pointer,
// which tx_clk samples through three flops. The tx_clk side offers the head entry and a look at
// the one behind it, and signals start once a frame's SOF entry has been visible for four cycles.
// The writer stores an entry only while the read pointer, back in clk_core, shows room for it.
// A frame that does not fit is closed with a bad EOF entry or dropped whole, and counted.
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

  localparam int          START_CYCLES = 4;
  localparam logic [3:0]  DATA_LIMIT   = 4'd14;
  localparam logic [10:0] CLOSE_ENTRY  = {1'b0, 1'b1, 1'b1, 8'h00};

  function automatic logic [3:0] gray_to_index(input logic [3:0] gray);
    return {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [3:0] index_to_gray(input logic [3:0] index);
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

  // Room check. We count as held every entry whose read has not yet come back through the
  // synchronizer, so the count is never below the truth. One of the sixteen entries always stays
  // free, so that equal pointers mean empty. SOF and data entries stop at fourteen held, which
  // leaves the fifteenth for the frame's EOF entry, or for the bad EOF entry that closes a frame
  // cut there.
  logic [3:0] write_gray;
  logic [3:0] write_index;
  logic [3:0] read_gray_core;
  logic [3:0] held;
  logic       room_data;
  logic       room_eof;
  logic       write_take;
  logic       write_fits;
  logic       write_accept;
  logic       write_close;
  logic       write_enable;
  logic       write_open;
  logic [7:0] lost_count;
  logic [7:0] lost_next;

  assign write_index = gray_to_index(write_gray);
  assign held        = write_index - gray_to_index(read_gray_core);
  assign room_data   = held < DATA_LIMIT;
  assign room_eof    = held < DATA_LIMIT + 4'd1;

  // A frame is taken from its SOF entry. When an entry does not fit we store nothing more of the
  // frame. A cut in mid-frame writes the bad EOF entry in place of the refused one, and a refused
  // SOF drops the frame whole. Either way the frame counts as an underrun of the port.
  assign write_take   = tx_wr && !tx_in_reset && (write_open || tx_entry[10]);
  assign write_fits   = tx_entry[9] ? room_eof : room_data;
  assign write_accept = write_take && write_fits;
  assign write_close  = write_take && !write_fits && !tx_entry[10] && room_eof;
  assign write_enable = write_accept || write_close;
  assign lost_next    = tx_in_reset ? 8'h00 : lost_count + 8'(write_take && !write_fits);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_gray <= 4'b0000;
      write_open <= 1'b0;
      lost_count <= 8'h00;
    end else begin
      if (write_enable) begin
        write_gray <= index_to_gray(write_index + 4'd1);
      end
      if (tx_in_reset) begin
        write_open <= 1'b0;
      end else if (write_take) begin
        write_open <= write_fits;
      end
      lost_count <= lost_next;
    end
  end

  // entry registers
  wire [15:0][10:0] entries;
  wire [15:0][1:0]  entry_kinds;
  genvar            slot;

  for (slot = 0; slot < 16; slot++) begin : g_entry
    logic        gated_clk;
    logic [10:0] value;

    clock_gate u_gate (
      .clk       (clk_core),
      .enable    (write_enable && write_index == slot),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_close ? CLOSE_ENTRY : tx_entry;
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

  // The sum is registered here, so that the decode and the add stay off the register file's read
  // path and the threads' underrun compare. It takes the lost count of the next cycle, so a refused
  // entry reaches underrun_count in the cycle after its write, as the count alone did; the count
  // from the tx side arrives a cycle later than its three stages. The reset mask stays after the
  // register.
  logic [7:0] underrun_sum;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      underrun_sum <= 8'h00;
    end else begin
      underrun_sum <= count_from_gray(underrun_core) + lost_next;
    end
  end

  assign underrun_count = tx_in_reset ? 8'h00 : underrun_sum;

  // The request and pointer chains have no reset, so that they still follow the core side while
  // the tx side is in reset. The pointer chain is a stage longer than the request chain, so that a
  // pointer cleared by a core reset never arrives before the request.
  logic       request_seen;
  logic [3:0] write_gray_tx;

  sync_2ff u_request_sync (
    .clk   (tx_clk),
    .rst_n (1'b1),
    .d     (write_request),
    .q     (request_seen)
  );

  sync_2ff #(
    .WIDTH  (4),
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
  logic [3:0]  read_gray;
  logic [3:0]  read_index;
  logic [3:0]  next_gray;
  logic [3:0]  next_index;
  logic [1:0]  next_kind;

  assign read_index = gray_to_index(read_gray);
  assign next_index = read_index + 4'd1;
  assign next_gray  = index_to_gray(next_index);
  assign head_valid = !tx_clear && write_gray_tx != read_gray;
  assign head_entry = entries[read_index];
  assign next_valid = head_valid && write_gray_tx != next_gray;
  assign next_kind  = entry_kinds[next_index];
  assign next_eof   = next_valid && next_kind[1];
  assign next_tag   = next_valid && next_kind[0];

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_gray <= 4'b0000;
    end else if (request_seen) begin
      read_gray <= 4'b0000;
    end else if (adopt[2]) begin
      read_gray <= write_gray_tx;
    end else if (head_read && head_valid) begin
      read_gray <= next_gray;
    end
  end

  // Start threshold. The write pointer as it stood four cycles ago marks the entries that have
  // been visible that long. We compare distances back from the current write pointer, because the
  // reader may already be ahead of the old pointer in mid-frame. An SOF entry that waited behind
  // the previous frame has aged meanwhile and starts as soon as it reaches the head.
  logic [3:0]                   visible_index;
  logic [START_CYCLES-1:0][3:0] aged_index;
  logic [3:0]                   visible_count;
  logic [3:0]                   young_count;

  assign visible_index = gray_to_index(write_gray_tx);
  assign visible_count = visible_index - read_index;
  assign young_count   = visible_index - aged_index[START_CYCLES-1];
  assign start         = head_valid && head_entry[10] && visible_count > young_count;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      aged_index <= '0;
    end else if (request_seen) begin
      aged_index <= '0;
    end else if (adopt[2]) begin
      aged_index <= {START_CYCLES{visible_index}};
    end else begin
      aged_index <= {aged_index[START_CYCLES-2:0], visible_index};
    end
  end

  // Transmitter activity in clk_core. The read pointer takes three flops like the write pointer,
  // so a pointer disturbed by a tx reset comes after the adopt indication.
  logic       mac_busy_core;
  logic       pending;

  sync_2ff #(
    .WIDTH  (4),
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
  // before reading it, unless it is still busy with the frame before. Either way busy arrives here
  // through two flops long before the read pointer passes the SOF through three. Busy then lasts until 24 cycles after TX_EN falls, and any entry of the
  // frame still stored after that keeps pending high. The write itself counts, so that a release
  // in the cycle of the frame's last write already sees that entry.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tx_busy <= 1'b0;
    end else begin
      tx_busy <= write_enable || pending || mac_busy_core;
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
