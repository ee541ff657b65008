// Access arbiter for the four process-memory banks and the two mailbox macros.
// Thread reads use each macro's read-only port 1. Thread writes go through a
// one-word write buffer per thread and, like every host access, use port 0. Each
// port of each macro has its own round robin, so a thread read waits at most three
// cycles and a port-0 access at most four. Read data is registered at the macro and
// then merged with the bytes that are newer than the macro's copy: a port-0 write of
// the same word in the read's own cycle, and the reading thread's buffered bytes.

module mem_arbiter (
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic [3:0]       read_request,
  input  logic [3:0][4:0]  read_target,
  input  logic [3:0][11:0] read_address,
  input  logic [3:0]       read_deny,
  output logic [3:0]       read_grant,
  output logic [3:0][31:0] read_data,

  input  logic [3:0]       write_request,
  input  logic [3:0][4:0]  write_target,
  input  logic [3:0][13:0] write_address,
  input  logic [3:0][7:0]  write_data,
  input  logic [3:0]       write_deny,
  input  logic [3:0]       flush,

  input  logic             hmem_req,
  input  logic             hmem_we,
  input  logic [2:0]       hmem_target,
  input  logic [11:0]      hmem_addr,
  input  logic [3:0]       hmem_be,
  input  logic [31:0]      hmem_wdata,
  output logic             hmem_done,
  output logic [31:0]      hmem_rdata,
  input  logic [1:0]       mailbox_full,
  output logic [1:0]       host_last,

  output logic [3:0]       bank_enable0,
  output logic [3:0]       bank_write0,
  output logic [3:0][3:0]  bank_mask0,
  output logic [3:0][8:0]  bank_address0,
  output logic [3:0][31:0] bank_wdata0,
  input  logic [3:0][31:0] bank_rdata0,
  output logic [3:0]       bank_enable1,
  output logic [3:0][8:0]  bank_address1,
  input  logic [3:0][31:0] bank_rdata1,

  output logic             write_mailbox_enable0,
  output logic             write_mailbox_write0,
  output logic [3:0]       write_mailbox_mask0,
  output logic [7:0]       write_mailbox_address0,
  output logic [31:0]      write_mailbox_wdata0,
  input  logic [31:0]      write_mailbox_rdata0,

  output logic             read_mailbox_enable0,
  output logic             read_mailbox_write0,
  output logic [3:0]       read_mailbox_mask0,
  output logic [7:0]       read_mailbox_address0,
  output logic [31:0]      read_mailbox_wdata0,
  output logic             read_mailbox_enable1,
  output logic [7:0]       read_mailbox_address1,
  input  logic [31:0]      read_mailbox_rdata1
);

  localparam logic [2:0] HOST_IDLE = 3'd0;
  localparam logic [2:0] HOST_WAIT = 3'd1;
  localparam logic [2:0] HOST_ACCESS = 3'd2;
  localparam logic [2:0] HOST_READ = 3'd3;
  localparam logic [2:0] HOST_CAPTURE = 3'd4;
  localparam logic [2:0] HOST_DONE = 3'd5;

  // Port 0 of banks 0-3 and the write mailbox (index 4), port 1 of banks 0-3 and
  // the read mailbox (index 4)
  localparam int MACROS = 5;

  function automatic logic [3:0] pick4(input logic [3:0] request, input logic [3:0] priority_mask);
    logic [3:0] masked;
    logic [3:0] candidates;
    masked = request & priority_mask;
    candidates = (|masked) ? masked : request;
    return candidates & (~candidates + 4'd1);
  endfunction

  function automatic logic [4:0] pick5(input logic [4:0] request, input logic [4:0] priority_mask);
    logic [4:0] masked;
    logic [4:0] candidates;
    masked = request & priority_mask;
    candidates = (|masked) ? masked : request;
    return candidates & (~candidates + 5'd1);
  endfunction

  // Write buffers
  logic [3:0]       buffer_valid;
  logic [3:0][4:0]  buffer_target;
  logic [3:0][11:0] buffer_address;
  logic [3:0][3:0]  buffer_mask;
  logic [3:0][31:0] buffer_data;
  logic [3:0]       pending_valid;
  logic [3:0][4:0]  pending_target;
  logic [3:0][11:0] pending_address;
  logic [3:0][3:0]  pending_mask;
  logic [3:0][31:0] pending_data;

  // Host access
  logic [2:0]  host_state;
  logic        host_we;
  logic [5:0]  host_target;
  logic [11:0] host_address;
  logic [3:0]  host_be;
  logic [31:0] host_wdata;
  logic        host_allowed;
  logic        host_grant;

  // Arbitration
  logic [MACROS-1:0][4:0]  port0_request;
  logic [MACROS-1:0][4:0]  port0_grant;
  logic [MACROS-1:0][4:0]  port0_priority;
  logic [MACROS-1:0][3:0]  port1_request;
  logic [MACROS-1:0][3:0]  port1_grant;
  logic [MACROS-1:0][3:0]  port1_priority;
  logic [3:0]              pending_grant;

  logic [MACROS-1:0]       enable0;
  logic [MACROS-1:0]       write0;
  logic [MACROS-1:0][3:0]  mask0;
  logic [MACROS-1:0][11:0] address0;
  logic [MACROS-1:0][31:0] wdata0;
  logic [MACROS-1:0]       enable1;
  logic [MACROS-1:0][11:0] address1;

  // Read return
  logic [MACROS-1:0][31:0] macro_word;
  logic                    mailbox_read_active;

  // Requests
  for (genvar m = 0; m < MACROS; m++) begin : request
    for (genvar t = 0; t < 4; t++) begin : thread
      assign port0_request[m][t] = pending_valid[t] & pending_target[t][m];
      if (m == 4) begin : mailbox
        assign port1_request[m][t] = read_request[t] & read_target[t][m] & ~read_deny[t];
      end else begin : bank
        assign port1_request[m][t] = read_request[t] & read_target[t][m];
      end
    end
    assign port0_request[m][4] = (host_state == HOST_WAIT) & host_target[m];
  end

  // Round robin per macro port
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      port0_grant[m] = pick5(port0_request[m], port0_priority[m]);
      port1_grant[m] = pick4(port1_request[m], port1_priority[m]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port0_priority <= '1;
      port1_priority <= '1;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (|port0_grant[m]) begin
          port0_priority[m] <= ~(port0_grant[m] | (port0_grant[m] - 5'd1));
        end
        if (|port1_grant[m]) begin
          port1_priority[m] <= ~(port1_grant[m] | (port1_grant[m] - 4'd1));
        end
      end
    end
  end

  logic [3:0][MACROS-1:0] port1_grant_of;

  for (genvar t = 0; t < 4; t++) begin : thread_grant
    logic [MACROS-1:0] port0_column;

    for (genvar m = 0; m < MACROS; m++) begin : macro
      assign port0_column[m] = port0_grant[m][t];
      assign port1_grant_of[t][m] = port1_grant[m][t];
    end

    assign pending_grant[t] = |port0_column;
    assign read_grant[t] = |port1_grant_of[t];
  end

  // Port 0 of banks and write mailbox
  for (genvar m = 0; m < MACROS; m++) begin : port0
    logic [4:0]  grant;
    logic [3:0]  mask;
    logic [11:0] address;
    logic [31:0] wdata;

    assign grant = port0_grant[m];

    always_comb begin
      mask = host_be & {4{grant[4]}};
      address = host_address & {12{grant[4]}};
      wdata = host_wdata & {32{grant[4]}};
      for (int t = 0; t < 4; t++) begin
        mask = mask | (pending_mask[t] & {4{grant[t]}});
        address = address | (pending_address[t] & {12{grant[t]}});
        wdata = wdata | (pending_data[t] & {32{grant[t]}});
      end
    end

    // Port 0 faces the core edge, so the granted access is registered here and reaches
    // the macro pins a cycle later, with that whole cycle for the wire.
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        enable0[m] <= 1'b0;
      end else begin
        enable0[m] <= |grant;
      end
    end

    always_ff @(posedge clk_core) begin
      write0[m] <= (|grant[3:0]) | (grant[4] & host_we);
      mask0[m] <= mask;
      address0[m] <= address;
      wdata0[m] <= wdata;
    end
  end

  // Port 1 of banks and read mailbox
  for (genvar m = 0; m < MACROS; m++) begin : port1
    logic [3:0]  grant;
    logic [11:0] address;

    assign grant = port1_grant[m];

    always_comb begin
      address = 12'd0;
      for (int t = 0; t < 4; t++) begin
        address = address | (read_address[t] & {12{grant[t]}});
      end
    end

    assign enable1[m] = |grant;
    assign address1[m] = address;
  end

  // Macro pins. Physical address bits [13:2] give the bank word as {13, 11:4} and
  // the mailbox word as [9:2].
  for (genvar m = 0; m < 4; m++) begin : bank_pins
    assign bank_enable0[m] = enable0[m];
    assign bank_write0[m] = write0[m];
    assign bank_mask0[m] = mask0[m];
    assign bank_address0[m] = {address0[m][11], address0[m][9:2]};
    assign bank_wdata0[m] = wdata0[m];
    assign bank_enable1[m] = enable1[m];
    assign bank_address1[m] = {address1[m][11], address1[m][9:2]};
  end

  assign write_mailbox_enable0 = enable0[4];
  assign write_mailbox_write0 = write0[4];
  assign write_mailbox_mask0 = mask0[4];
  assign write_mailbox_address0 = address0[4][7:0];
  assign write_mailbox_wdata0 = wdata0[4];

  assign read_mailbox_enable0 = (host_state == HOST_WAIT) & host_target[5];
  assign read_mailbox_write0 = 1'b1;
  assign read_mailbox_mask0 = host_be;
  assign read_mailbox_address0 = host_address[7:0];
  assign read_mailbox_wdata0 = host_wdata;
  assign read_mailbox_enable1 = enable1[4];
  assign read_mailbox_address1 = address1[4][7:0];

  // Write buffers
  logic [3:0] accept;
  logic [3:0] same_word;
  logic [3:0] pending_free;
  logic [3:0] flush_wanted;
  logic [3:0] move;

  for (genvar t = 0; t < 4; t++) begin : write_buffer
    logic [1:0]  lane;
    logic [3:0]  lane_mask;
    logic [3:0]  kept_mask;
    logic [31:0] merged_data;
    logic        valid;
    logic [4:0]  target;
    logic [11:0] address;
    logic [3:0]  mask;
    logic [31:0] data;
    logic        waiting_valid;
    logic [4:0]  waiting_target;
    logic [11:0] waiting_address;
    logic [3:0]  waiting_mask;
    logic [31:0] waiting_data;
    logic        waiting_flush;

    assign lane = write_address[t][1:0];
    assign lane_mask = 4'b0001 << lane;
    assign accept[t] = write_request[t] & ~write_deny[t];
    assign same_word[t] = (target == write_target[t]) & (address == write_address[t][13:2]);
    assign pending_free[t] = ~waiting_valid | pending_grant[t];
    assign flush_wanted[t] = flush[t] | waiting_flush;
    assign move[t] = valid & pending_free[t] & ((accept[t] & ~same_word[t]) | flush_wanted[t]);
    assign kept_mask = (valid & same_word[t]) ? mask : 4'd0;

    always_comb begin
      merged_data = data;
      for (int b = 0; b < 4; b++) begin
        if (lane_mask[b]) begin
          merged_data[8 * b +: 8] = write_data[t];
        end
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        waiting_valid <= 1'b0;
        waiting_flush <= 1'b0;
      end else begin
        if (accept[t]) begin
          valid <= 1'b1;
        end else if (move[t]) begin
          valid <= 1'b0;
        end
        if (move[t]) begin
          waiting_valid <= 1'b1;
        end else if (pending_grant[t]) begin
          waiting_valid <= 1'b0;
        end
        waiting_flush <= flush_wanted[t] & valid & ~move[t];
      end
    end

    always_ff @(posedge clk_core) begin
      if (move[t]) begin
        waiting_target <= target;
        waiting_address <= address;
        waiting_mask <= mask;
        waiting_data <= data;
      end
      if (accept[t]) begin
        target <= write_target[t];
        address <= write_address[t][13:2];
        mask <= kept_mask | lane_mask;
        data <= merged_data;
      end
    end

    assign buffer_valid[t] = valid;
    assign buffer_target[t] = target;
    assign buffer_address[t] = address;
    assign buffer_mask[t] = mask;
    assign buffer_data[t] = data;
    assign pending_valid[t] = waiting_valid;
    assign pending_target[t] = waiting_target;
    assign pending_address[t] = waiting_address;
    assign pending_mask[t] = waiting_mask;
    assign pending_data[t] = waiting_data;
  end

  // Own-buffer forwarding, taken in the first cycle of a read so that a write of
  // the same byte in that cycle (read-modify-write) is not seen by its own read
  for (genvar t = 0; t < 4; t++) begin : own_forward
    logic        waiting;
    logic        snapshot;
    logic        buffer_hit;
    logic        pending_hit;
    logic [3:0]  mask;
    logic [31:0] data;
    logic [MACROS-1:0] select;
    logic [31:0] selected;

    assign snapshot = read_request[t] & ~waiting;
    assign buffer_hit = buffer_valid[t] & (|(buffer_target[t][3:0] & read_target[t][3:0])) & (buffer_address[t] == read_address[t]);
    assign pending_hit = pending_valid[t] & (|(pending_target[t][3:0] & read_target[t][3:0])) & (pending_address[t] == read_address[t]);

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        waiting <= 1'b0;
      end else begin
        waiting <= read_request[t] & ~read_grant[t] & ~read_deny[t];
      end
    end

    always_ff @(posedge clk_core) begin
      if (snapshot) begin
        mask <= (buffer_mask[t] & {4{buffer_hit}}) | (pending_mask[t] & {4{pending_hit}});
        for (int b = 0; b < 4; b++) begin
          data[8 * b +: 8] <= (buffer_hit & buffer_mask[t][b]) ? buffer_data[t][8 * b +: 8] : pending_data[t][8 * b +: 8];
        end
      end
      if (read_grant[t]) begin
        select <= port1_grant_of[t];
      end
    end

    // Read data, in the cycle after the macro read
    always_comb begin
      selected = 32'd0;
      for (int m = 0; m < MACROS; m++) begin
        selected = selected | (macro_word[m] & {32{select[m]}});
      end
    end

    for (genvar b = 0; b < 4; b++) begin : lane
      assign read_data[t][8 * b +: 8] = mask[b] ? data[8 * b +: 8] : selected[8 * b +: 8];
    end
  end

  // Same-cycle forwarding. The macro leaves a port-1 read of the word that port 0
  // writes in the same cycle undefined, so the written bytes replace the read ones.
  for (genvar m = 0; m < 4; m++) begin : bank_read
    logic        active;
    logic [3:0]  forward_mask;
    logic [31:0] forward_data;
    logic [31:0] word;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
      end else begin
        active <= enable1[m];
      end
    end

    always_ff @(posedge clk_core) begin
      if (enable1[m]) begin
        forward_mask <= mask0[m] & {4{enable0[m] & write0[m] & (address0[m] == address1[m])}};
        forward_data <= wdata0[m];
      end
    end

    // Read data registered at the macro
    // The written bytes are merged after the register, so that the register can sit at the
    // macro's port-1 pins without the write data running out to it.
    logic [3:0]  held_mask;
    logic [31:0] held_data;

    always_ff @(posedge clk_core) begin
      if (active) begin
        word <= bank_rdata1[m];
        held_mask <= forward_mask;
        held_data <= forward_data;
      end
    end

    for (genvar b = 0; b < 4; b++) begin : merge
      assign macro_word[m][8 * b +: 8] = held_mask[b] ? held_data[8 * b +: 8] : word[8 * b +: 8];
    end
  end

  logic [31:0] mailbox_word;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_read_active <= 1'b0;
    end else begin
      mailbox_read_active <= enable1[4];
    end
  end

  always_ff @(posedge clk_core) begin
    if (mailbox_read_active) begin
      mailbox_word <= read_mailbox_rdata1;
    end
  end

  assign macro_word[4] = mailbox_word;

  // Host access
  always_comb begin
    case (hmem_target)
      3'd4: host_allowed = ~hmem_we & mailbox_full[0];
      3'd5: host_allowed = hmem_we & ~mailbox_full[1];
      3'd6: host_allowed = 1'b0;
      3'd7: host_allowed = 1'b0;
      default: host_allowed = 1'b1;
    endcase
  end

  assign host_grant = port0_grant[0][4] | port0_grant[1][4] | port0_grant[2][4] | port0_grant[3][4] | port0_grant[4][4] | read_mailbox_enable0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_target <= 6'd0;
      hmem_done <= 1'b0;
      host_last <= 2'd0;
    end else begin
      hmem_done <= 1'b0;
      host_last <= 2'd0;
      case (host_state)
        HOST_IDLE: begin
          if (hmem_req) begin
            host_state <= host_allowed ? HOST_WAIT : HOST_DONE;
            hmem_done <= ~host_allowed;
            for (int m = 0; m < 6; m++) begin
              host_target[m] <= host_allowed & (hmem_target == 3'(m));
            end
          end
        end
        HOST_WAIT: begin
          if (host_grant) begin
            host_state <= HOST_ACCESS;
            host_last[0] <= host_target[4] & (host_address[7:0] == 8'hFF) & host_be[3];
            host_last[1] <= host_target[5] & (host_address[7:0] == 8'hFF) & host_be[3];
          end
        end
        HOST_ACCESS: begin
          host_state <= host_we ? HOST_DONE : HOST_READ;
          hmem_done <= host_we;
        end
        HOST_READ: begin
          host_state <= HOST_CAPTURE;
        end
        HOST_CAPTURE: begin
          host_state <= HOST_DONE;
          hmem_done <= 1'b1;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if ((host_state == HOST_IDLE) & hmem_req) begin
      host_we <= hmem_we;
      host_address <= hmem_addr;
      host_be <= hmem_be;
      host_wdata <= hmem_wdata;
    end
  end

  // Port-0 read data comes from the wrappers' registers in the cycle after the macro read
  always_ff @(posedge clk_core) begin
    if ((host_state == HOST_IDLE) & hmem_req) begin
      hmem_rdata <= 32'd0;
    end else if (host_state == HOST_CAPTURE) begin
      hmem_rdata <= (bank_rdata0[0] & {32{host_target[0]}}) | (bank_rdata0[1] & {32{host_target[1]}}) | (bank_rdata0[2] & {32{host_target[2]}}) | (bank_rdata0[3] & {32{host_target[3]}}) | (write_mailbox_rdata0 & {32{host_target[4]}});
    end
  end

  // Assertions, left out of the four-state Icarus run, which has no concurrent ones
`ifndef __ICARUS__
  for (genvar t = 0; t < 4; t++) begin : check
    // Read wait at most three cycles, write wait at most four
    assert property (@(posedge clk_core)
      !((read_request[t] & ~read_grant[t] & ~read_deny[t]) && $past(read_request[t] & ~read_grant[t] & ~read_deny[t]) && $past(read_request[t] & ~read_grant[t] & ~read_deny[t], 2) && $past(read_request[t] & ~read_grant[t] & ~read_deny[t], 3)));
    assert property (@(posedge clk_core)
      !((pending_valid[t] & ~pending_grant[t]) && $past(pending_valid[t] & ~pending_grant[t]) && $past(pending_valid[t] & ~pending_grant[t], 2) && $past(pending_valid[t] & ~pending_grant[t], 3) && $past(pending_valid[t] & ~pending_grant[t], 4)));

    // A write to a new word finds the pending write granted, so the buffer can move
    assert property (@(posedge clk_core)
      !(accept[t] & buffer_valid[t] & ~same_word[t] & ~pending_free[t]));

    // A flush never comes with a write
    assert property (@(posedge clk_core)
      !(flush[t] & write_request[t]));
  end
`endif

endmodule
