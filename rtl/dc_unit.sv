// Distributed clock unit on the register bus (0x0900-0x09FF). Local time counts 12 ns per cycle,
// and while the last drift compare left a difference, one cycle in every speed-counter period
// counts 11 or 13 ns instead. System time is local time plus offset, registered, and it stamps
// frame arrivals and latch edges and times the two SYNC pulses.
module dc_unit (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       treg_en,
  input  logic [3:0]       treg_we,
  input  logic [3:0]       treg_re,
  input  logic [3:0][11:0] treg_addr,
  input  logic [3:0][7:0]  treg_wdata,
  output logic [3:0][7:0]  treg_rdata,
  output logic [3:0]       treg_copy_hit,
  output logic [3:0][7:0]  treg_copy_data,

  input  logic             hreg_en,
  input  logic             hreg_we,
  input  logic [11:2]      hreg_addr,
  input  logic [3:0]       hreg_be,
  input  logic [31:0]      hreg_wdata,
  output logic [31:0]      hreg_rdata,

  input  logic [3:0]       rx_sof,
  input  logic [3:0][63:0] rx_time,
  input  logic [1:0]       latch_in,

  output logic [63:0]      system_time,
  output logic [1:0]       sync_out,
  output logic             latch_event,
  output logic             sync0_event,
  output logic             sync1_event
);

  logic [3:0]      thread_write;
  logic [3:0]      thread_read;
  logic [3:0][7:0] thread_offset;
  logic            host_write;
  logic            host_read;

  for (genvar t = 0; t < 4; t++) begin : thread_decode
    assign thread_write[t] = treg_en[t] && treg_we[t] && treg_addr[t][11:8] == 4'h9;
    assign thread_read[t] = treg_en[t] && treg_re[t] && treg_addr[t][11:8] == 4'h9;
    assign thread_offset[t] = treg_addr[t][7:0];
  end

  assign host_write = hreg_en && hreg_we && hreg_addr[11:8] == 4'h9;
  assign host_read = hreg_en && !hreg_we && hreg_addr[11:8] == 4'h9;

  // Byte writes, decoded to one select bit per offset. Of two threads writing one byte in a
  // cycle the lower one wins, and the MCU is applied after both.
  logic [3:0][255:0] thread_select;
  logic [255:0]      host_select;

  for (genvar t = 0; t < 4; t++) begin : thread_write_decode
    assign thread_select[t] = thread_write[t] ? 256'd1 << thread_offset[t] : 256'd0;
  end

  assign host_select = host_write ? 256'(hreg_be) << {hreg_addr[7:2], 2'b00} : 256'd0;

  function automatic logic [3:0] thread_hits(input logic [3:0][255:0] select,
                                             input logic [7:0]          offset);
    return {select[3][offset], select[2][offset], select[1][offset], select[0][offset]};
  endfunction

  function automatic logic [1:0] first_thread(input logic [3:0] hits);
    if (hits[0])
      return 2'd0;
    else if (hits[1])
      return 2'd1;
    else if (hits[2])
      return 2'd2;
    else if (hits[3])
      return 2'd3;
    else
      return 2'd0;
  endfunction

  function automatic logic [7:0] first_data(input logic [3:0] hits, input logic [3:0][7:0] data);
    if (hits[0])
      return data[0];
    else if (hits[1])
      return data[1];
    else if (hits[2])
      return data[2];
    else if (hits[3])
      return data[3];
    else
      return 8'h00;
  endfunction

  // Configuration bytes, listed from the highest index: SYNC1 and SYNC0 cycle times, pulse
  // length, activation, speed counter start, delay, offset
  localparam int CONFIG_BYTES = 25;

  localparam logic [8*CONFIG_BYTES-1:0] CONFIG_ADDRESS = {
    8'hA7, 8'hA6, 8'hA5, 8'hA4,
    8'hA3, 8'hA2, 8'hA1, 8'hA0,
    8'h83, 8'h82,
    8'h81,
    8'h31, 8'h30,
    8'h2B, 8'h2A, 8'h29, 8'h28,
    8'h27, 8'h26, 8'h25, 8'h24, 8'h23, 8'h22, 8'h21, 8'h20
  };

  localparam logic [8*CONFIG_BYTES-1:0] CONFIG_BITS = {
    8'hFF, 8'hFF, 8'hFF, 8'hFF,
    8'hFF, 8'hFF, 8'hFF, 8'hFF,
    8'hFF, 8'hFF,
    8'h07,
    8'hFF, 8'hFF,
    8'hFF, 8'hFF, 8'hFF, 8'hFF,
    8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF
  };

  localparam logic [8*CONFIG_BYTES-1:0] CONFIG_RESET = {
    8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00,
    8'h00,
    8'h10, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00
  };

  logic [CONFIG_BYTES-1:0][7:0] config_q;

  for (genvar i = 0; i < CONFIG_BYTES; i++) begin : config_byte
    localparam logic [7:0] ADDRESS = CONFIG_ADDRESS[8*i +: 8];

    logic       host_write_byte;
    logic [7:0] value;
    logic       byte_clock;

    assign host_write_byte = host_select[ADDRESS];

    clock_gate byte_gate (
      .clk       (clk_core),
      .enable    (|thread_hits(thread_select, ADDRESS) | host_write_byte),
      .test_mode (test_mode),
      .gated_clk (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge rst_n)
      if (!rst_n)
        value <= CONFIG_RESET[8*i +: 8];
      else if (host_write_byte)
        value <= hreg_wdata[8*ADDRESS[1:0] +: 8] & CONFIG_BITS[8*i +: 8];
      else
        value <= first_data(thread_hits(thread_select, ADDRESS), treg_wdata) & CONFIG_BITS[8*i +: 8];

    assign config_q[i] = value;
  end

  logic [63:0] time_offset;
  logic [31:0] time_delay;
  logic [15:0] speed_start;
  logic [2:0]  activation;
  logic [15:0] pulse_length;
  logic [31:0] sync0_cycle;
  logic [31:0] sync1_cycle;

  assign time_offset = config_q[7:0];
  assign time_delay = config_q[11:8];
  assign speed_start = config_q[13:12];
  assign activation = config_q[14][2:0];
  assign pulse_length = config_q[16:15];
  assign sync0_cycle = config_q[20:17];
  assign sync1_cycle = config_q[24:21];

  // Speed counter and the step of local time. The step is registered, so a correction lands in
  // the cycle after the counter expires.
  logic [15:0] speed_count_q;
  logic        correction_due;
  logic [31:0] difference_q;
  logic [3:0]  step_q;

  logic        speed_restart;

  // A write of the speed counter start restarts the count, so the new period applies at once
  assign correction_due = speed_count_q <= 16'd1;
  assign speed_restart = |thread_hits(thread_select, 8'h30) | |thread_hits(thread_select, 8'h31)
                       | host_select[8'h30] | host_select[8'h31];

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      speed_count_q <= 16'h1000;
      step_q <= 4'd12;
    end else begin
      if (speed_restart)
        speed_count_q <= 16'd0;
      else if (correction_due)
        speed_count_q <= speed_start;
      else
        speed_count_q <= speed_count_q - 16'd1;

      if (correction_due && |difference_q)
        step_q <= difference_q[31] ? 4'd11 : 4'd13;
      else
        step_q <= 4'd12;
    end

  // Local and system time. System time is registered after the 64-bit add, so it is local time
  // plus offset as of the cycle before.
  logic [63:0] local_time_q;
  logic [63:0] system_time_q;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      local_time_q <= '0;
      system_time_q <= '0;
    end else begin
      local_time_q <= local_time_q + 64'(step_q);
      system_time_q <= local_time_q + time_offset;
    end

  assign system_time = system_time_q;

  // Drift compare. A datagram writes 0x0910-0x0913 a byte at a time, and the byte 0x0913 starts
  // the compare against the writing thread's frame time, which stays valid to the frame's end. We
  // add the delay in the next cycle and subtract the frame time, both ways round, in the cycle
  // after, so the difference is stored as sign and magnitude and no path holds two adders.
  logic [3:0][7:0] written_time_q;
  logic            compare_q;
  logic            subtract_q;
  logic [1:0]      compare_thread_q;
  logic [31:0]     sum_q;
  logic [31:0]     frame_time_q;
  logic [3:0][31:0] frame_low;
  logic [31:0]     forward;
  logic [30:0]     backward;
  logic            sum_clock;
  logic            difference_clock;

  for (genvar b = 0; b < 4; b++) begin : written_byte
    logic [7:0] value;
    logic       byte_clock;

    clock_gate byte_gate (
      .clk       (clk_core),
      .enable    (|thread_hits(thread_select, 8'h10 + 8'(b))),
      .test_mode (test_mode),
      .gated_clk (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else
        value <= first_data(thread_hits(thread_select, 8'h10 + 8'(b)), treg_wdata);

    assign written_time_q[b] = value;
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      compare_q <= 1'b0;
      subtract_q <= 1'b0;
      compare_thread_q <= 2'd0;
    end else begin
      compare_q <= |thread_hits(thread_select, 8'h13);
      subtract_q <= compare_q;
      if (|thread_hits(thread_select, 8'h13))
        compare_thread_q <= first_thread(thread_hits(thread_select, 8'h13));
    end

  clock_gate sum_gate (
    .clk       (clk_core),
    .enable    (compare_q),
    .test_mode (test_mode),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n)
    if (!rst_n) begin
      sum_q <= '0;
      frame_time_q <= '0;
    end else begin
      sum_q <= written_time_q + time_delay;
      frame_time_q <= frame_low[compare_thread_q];
    end

  for (genvar p = 0; p < 4; p++) begin : frame_word
    assign frame_low[p] = rx_time[p][31:0];
  end

  assign forward = sum_q - frame_time_q;
  assign backward = frame_time_q[30:0] - sum_q[30:0];

  clock_gate difference_gate (
    .clk       (clk_core),
    .enable    (subtract_q),
    .test_mode (test_mode),
    .gated_clk (difference_clock)
  );

  always_ff @(posedge difference_clock or negedge rst_n)
    if (!rst_n)
      difference_q <= '0;
    else if (forward[31])
      difference_q <= {1'b1, backward};
    else
      difference_q <= {1'b0, forward[30:0]};

  // Receive times. A datagram write of 0x0900 takes its own frame's time for its port and for
  // the processing unit, and arms the other ports for their next start of frame.
  logic            latch_write;
  logic [1:0]      latch_thread;
  logic            unit_latch_q;
  logic [1:0]      unit_latch_thread_q;
  logic [3:0]      armed_q;
  logic [3:0][31:0] port_time_q;
  logic [63:0]     unit_time_q;
  logic            unit_time_clock;

  assign latch_write = |thread_hits(thread_select, 8'h00);
  assign latch_thread = first_thread(thread_hits(thread_select, 8'h00));

  for (genvar p = 0; p < 4; p++) begin : receive_port
    logic        own_write;
    logic [31:0] value;
    logic        port_clock;

    assign own_write = latch_write && latch_thread == 2'(p);

    always_ff @(posedge clk_core or negedge rst_n)
      if (!rst_n)
        armed_q[p] <= 1'b0;
      else if (latch_write)
        armed_q[p] <= !own_write;
      else if (rx_sof[p])
        armed_q[p] <= 1'b0;

    clock_gate port_gate (
      .clk       (clk_core),
      .enable    (own_write | (armed_q[p] & rx_sof[p])),
      .test_mode (test_mode),
      .gated_clk (port_clock)
    );

    always_ff @(posedge port_clock or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else
        value <= rx_time[p][31:0];

    assign port_time_q[p] = value;
  end

  // The processing unit's time is taken one cycle after the write, from registered select bits.
  // The thread address decode into the 64 multiplexer selects missed setup at sign-off by 0.658 ns
  // at ss (run 025). The thread's rx_time holds its frame's start time until the next frame's
  // start, which comes at least an interframe gap and a preamble (over 100 cycles) after the end
  // of the frame whose datagram wrote, so the value taken is the same.
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      unit_latch_q <= 1'b0;
      unit_latch_thread_q <= 2'd0;
    end else begin
      unit_latch_q <= latch_write;
      if (latch_write)
        unit_latch_thread_q <= latch_thread;
    end

  clock_gate unit_time_gate (
    .clk       (clk_core),
    .enable    (unit_latch_q),
    .test_mode (test_mode),
    .gated_clk (unit_time_clock)
  );

  always_ff @(posedge unit_time_clock or negedge rst_n)
    if (!rst_n)
      unit_time_q <= '0;
    else
      unit_time_q <= rx_time[unit_latch_thread_q];

  // Latch inputs
  logic [1:0]       latch_level;
  logic [1:0]       latch_previous_q;
  logic [2:0]       latch_ready_q;
  logic [3:0]       latch_edge;
  logic [3:0]       latch_edge_q;
  logic [3:0]       stamp_read;
  logic [3:0]       latch_status_q;
  logic [3:0][63:0] stamp_q;
  logic [32:0]      stamp_low_q;
  logic [31:0]      stamp_high_q;
  logic [63:0]      stamp_time;
  logic             stamp_base_clock;

  sync_2ff #(
    .WIDTH  (2),
    .STAGES (2)
  ) latch_synchronizer (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (latch_in),
    .q     (latch_level)
  );

  // The synchronizer and the previous level start from 0 at reset, so a level that is already
  // high when the reset ends would look like a rising edge. We compare only from the third
  // cycle on, when both hold samples of the pin.
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      latch_previous_q <= '0;
      latch_ready_q <= '0;
      latch_edge_q <= '0;
    end else begin
      latch_previous_q <= latch_level;
      latch_ready_q <= {latch_ready_q[1:0], 1'b1};
      latch_edge_q <= latch_edge;
    end

  // Stamp order: latch0 rising, latch0 falling, latch1 rising, latch1 falling
  assign latch_edge[0] = latch_ready_q[2] & latch_level[0] & ~latch_previous_q[0];
  assign latch_edge[1] = latch_ready_q[2] & ~latch_level[0] & latch_previous_q[0];
  assign latch_edge[2] = latch_ready_q[2] & latch_level[1] & ~latch_previous_q[1];
  assign latch_edge[3] = latch_ready_q[2] & ~latch_level[1] & latch_previous_q[1];

  // An edge is seen two cycles after the one in which it arrived, so we stamp the system time of
  // that cycle, 24 ns back. The subtraction takes two cycles, low half and borrow first, and the
  // stamp and its status bit are written in the cycle after the edge is seen.
  clock_gate stamp_base_gate (
    .clk       (clk_core),
    .enable    (|latch_edge),
    .test_mode (test_mode),
    .gated_clk (stamp_base_clock)
  );

  always_ff @(posedge stamp_base_clock or negedge rst_n)
    if (!rst_n) begin
      stamp_low_q <= '0;
      stamp_high_q <= '0;
    end else begin
      stamp_low_q <= {1'b0, system_time_q[31:0]} - 33'd24;
      stamp_high_q <= system_time_q[63:32];
    end

  assign stamp_time = {stamp_low_q[32] ? stamp_high_q - 32'd1 : stamp_high_q, stamp_low_q[31:0]};

  // Stamp reads. Each reader keeps a copy of the stamp it is reading, so that a multi-byte read
  // returns one stamp. A thread's read of a stamp byte takes bytes 1 to 7, and its following
  // register reads return the copy while they are of the next bytes in order. The MCU's read of
  // a low word takes the high word for its next register read. Only the read that takes a copy
  // clears the status bit, and an edge in that cycle or later sets it again.
  // The copies stay off the address-to-data paths of the read multiplexers, which were the worst
  // paths at sign-off. A thread's copy byte is chosen in the cycle after its request from
  // registers, and the register file puts it in place of the registered read byte. The MCU's copy
  // replaces the stamp's high word at the data inputs of the host multiplexer.
  logic [3:0]       thread_stamp_read;
  logic [3:0][1:0]  thread_stamp;
  logic [3:0]       thread_copy_hit;
  logic [3:0][3:0]  thread_first_read;
  logic [3:0]       thread_copy_valid_q;
  logic [3:0][1:0]  thread_copy_stamp_q;
  logic [3:0][2:0]  thread_copy_byte_q;

  for (genvar t = 0; t < 4; t++) begin : thread_copy
    logic [2:0]  index;
    logic        copy_clock;
    logic [55:0] copy;
    logic [63:0] copy_bytes;
    logic        hit_q;

    assign thread_stamp_read[t] = thread_read[t] && (thread_offset[t][7:4] == 4'hB || thread_offset[t][7:4] == 4'hC);
    assign thread_stamp[t] = {thread_offset[t][6], thread_offset[t][3]};
    assign index = thread_offset[t][2:0];
    assign thread_copy_hit[t] = thread_stamp_read[t] && thread_copy_valid_q[t] && thread_copy_stamp_q[t] == thread_stamp[t]
                              && index != 3'd0 && index == thread_copy_byte_q[t] + 3'd1;
    assign copy_bytes = {copy, 8'h00};
    assign treg_copy_hit[t] = hit_q;
    assign treg_copy_data[t] = copy_bytes[8 * thread_copy_byte_q[t] +: 8];

    for (genvar s = 0; s < 4; s++) begin : stamp_hit
      assign thread_first_read[t][s] = thread_stamp_read[t] && !thread_copy_hit[t] && thread_stamp[t] == 2'(s);
    end

    always_ff @(posedge clk_core or negedge rst_n)
      if (!rst_n) begin
        thread_copy_valid_q[t] <= 1'b0;
        thread_copy_stamp_q[t] <= 2'd0;
        thread_copy_byte_q[t] <= 3'd0;
        hit_q <= 1'b0;
      end else begin
        if (treg_en[t] && treg_re[t]) begin
          thread_copy_valid_q[t] <= thread_stamp_read[t];
          thread_copy_stamp_q[t] <= thread_stamp[t];
          thread_copy_byte_q[t] <= index;
        end
        hit_q <= thread_copy_hit[t];
      end

    clock_gate copy_gate (
      .clk       (clk_core),
      .enable    (|thread_first_read[t]),
      .test_mode (test_mode),
      .gated_clk (copy_clock)
    );

    always_ff @(posedge copy_clock)
      copy <= stamp_q[thread_stamp[t]][63:8];
  end

  // MCU copy of a high word
  logic        host_stamp_word;
  logic        host_copy_hit;
  logic [1:0]  host_stamp;
  logic        host_copy_valid_q;
  logic [1:0]  host_copy_stamp_q;
  logic [31:0] host_copy_q;
  logic        host_copy_clock;

  assign host_stamp_word = hreg_addr[11:8] == 4'h9 && hreg_addr[7:3] >= 5'h16 && hreg_addr[7:3] <= 5'h19;
  assign host_stamp = 2'(hreg_addr[7:3] - 5'h16);
  assign host_copy_hit = host_stamp_word && hreg_addr[2] && host_copy_valid_q && host_copy_stamp_q == host_stamp;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      host_copy_valid_q <= 1'b0;
      host_copy_stamp_q <= 2'd0;
    end else if (hreg_en && !hreg_we) begin
      host_copy_valid_q <= host_stamp_word && !hreg_addr[2] && |hreg_be;
      host_copy_stamp_q <= host_stamp;
    end

  clock_gate host_copy_gate (
    .clk       (clk_core),
    .enable    (host_read && host_stamp_word && !hreg_addr[2] && |hreg_be),
    .test_mode (test_mode),
    .gated_clk (host_copy_clock)
  );

  always_ff @(posedge host_copy_clock)
    host_copy_q <= stamp_q[host_stamp][63:32];

  for (genvar s = 0; s < 4; s++) begin : stamp
    logic        stamp_clock;
    logic        thread_read_hit;
    logic [63:0] value;

    always_comb begin
      thread_read_hit = 1'b0;
      for (int t = 0; t < 4; t++)
        if (thread_first_read[t][s])
          thread_read_hit = 1'b1;
    end

    assign stamp_read[s] = thread_read_hit
                         | (host_read && host_stamp_word && host_stamp == 2'(s) && !host_copy_hit && |hreg_be);

    always_ff @(posedge clk_core or negedge rst_n)
      if (!rst_n)
        latch_status_q[s] <= 1'b0;
      else
        latch_status_q[s] <= latch_edge_q[s] | (latch_status_q[s] & ~stamp_read[s]);

    clock_gate stamp_gate (
      .clk       (clk_core),
      .enable    (latch_edge_q[s]),
      .test_mode (test_mode),
      .gated_clk (stamp_clock)
    );

    always_ff @(posedge stamp_clock or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else
        value <= stamp_time;

    assign stamp_q[s] = value;
  end

  assign latch_event = |latch_status_q;

  // SYNC0 time base. The start time register advances by the SYNC0 cycle at each SYNC0, so it
  // reads back the next SYNC0 time; a cycle time of zero gives a single SYNC0.
  logic [63:0] start_time_q;
  logic [63:0] start_time_next;
  logic        time_base_on;
  logic        sync0_fire;
  logic        single_done_q;
  logic        restart;
  logic [7:0]  start_write;

  assign time_base_on = activation[0] & (activation[1] | activation[2]);
  assign sync0_fire = time_base_on && !single_done_q && system_time_q >= start_time_q;
  assign start_time_next = start_time_q + {32'h0, sync0_cycle};

  for (genvar b = 0; b < 8; b++) begin : start_byte
    logic       host_write_byte;
    logic [7:0] value;
    logic       byte_clock;

    assign host_write_byte = host_select[8'h90 + 8'(b)];
    assign start_write[b] = |thread_hits(thread_select, 8'h90 + 8'(b)) | host_write_byte;

    clock_gate byte_gate (
      .clk       (clk_core),
      .enable    (start_write[b] | sync0_fire),
      .test_mode (test_mode),
      .gated_clk (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else if (host_write_byte)
        value <= hreg_wdata[8*(b % 4) +: 8];
      else if (|thread_hits(thread_select, 8'h90 + 8'(b)))
        value <= first_data(thread_hits(thread_select, 8'h90 + 8'(b)), treg_wdata);
      else
        value <= start_time_next[8*b +: 8];

    assign start_time_q[8*b +: 8] = value;
  end

  assign restart = |start_write | |thread_hits(thread_select, 8'h81) | host_select[8'h81];

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      single_done_q <= 1'b0;
    else
      single_done_q <= (sync0_fire & ~|sync0_cycle) | (single_done_q & ~restart);

  // SYNC1 is due the SYNC1 cycle time after the nominal time of a reference SYNC0, the start time
  // register's value as that SYNC0 fires. The first SYNC0 is a reference, and after each SYNC1
  // the first SYNC0 in or after its cycle is the next. Counting from the nominal time rather
  // than the pulse keeps a SYNC1 of equal cycle time in the cycle of the next SYNC0.
  logic        sync1_pending_q;
  logic [63:0] sync1_time_q;
  logic        sync1_due;
  logic        sync1_fire;
  logic        sync1_reference;

  assign sync1_due = sync1_pending_q && system_time_q >= sync1_time_q;
  assign sync1_fire = (sync0_fire & ~|sync1_cycle) | sync1_due;
  assign sync1_reference = sync0_fire & |sync1_cycle & (~sync1_pending_q | sync1_due);

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      sync1_pending_q <= 1'b0;
      sync1_time_q <= '0;
    end else if (!time_base_on || restart) begin
      sync1_pending_q <= 1'b0;
    end else if (sync1_reference) begin
      sync1_pending_q <= 1'b1;
      sync1_time_q <= start_time_q + {32'h0, sync1_cycle};
    end else if (sync1_due) begin
      sync1_pending_q <= 1'b0;
    end

  // SYNC pulses and their status bits. A length of zero gives one cycle; the MCU's read of a
  // status byte clears it, and a new pulse in the same cycle sets it again.
  logic [1:0]       pulse_start;
  logic [1:0]       pulse_enable;
  logic [1:0][15:0] pulse_count_q;
  logic [1:0]       sync_status_q;
  logic [1:0]       status_read;

  assign pulse_enable = {activation[0] & activation[2], activation[0] & activation[1]};
  assign pulse_start = {sync1_fire, sync0_fire} & pulse_enable;
  assign status_read[0] = host_read && hreg_addr[7:2] == 6'h23 && hreg_be[2];
  assign status_read[1] = host_read && hreg_addr[7:2] == 6'h23 && hreg_be[3];

  for (genvar k = 0; k < 2; k++) begin : pulse
    always_ff @(posedge clk_core or negedge rst_n)
      if (!rst_n) begin
        sync_out[k] <= 1'b0;
        pulse_count_q[k] <= '0;
      end else if (!pulse_enable[k]) begin
        sync_out[k] <= 1'b0;
      end else if (pulse_start[k]) begin
        sync_out[k] <= 1'b1;
        pulse_count_q[k] <= pulse_length;
      end else if (sync_out[k]) begin
        sync_out[k] <= pulse_count_q[k] > 16'd1;
        pulse_count_q[k] <= pulse_count_q[k] - 16'd1;
      end

    always_ff @(posedge clk_core or negedge rst_n)
      if (!rst_n)
        sync_status_q[k] <= 1'b0;
      else
        sync_status_q[k] <= pulse_start[k] | (sync_status_q[k] & ~status_read[k]);
  end

  assign sync0_event = sync_status_q[0];
  assign sync1_event = sync_status_q[1];

  // Read image of 0x0900-0x09FF
  logic [255:0][7:0] image;

  always_comb begin
    image = '0;
    image[8'h0F:8'h00] = port_time_q;
    image[8'h17:8'h10] = system_time_q;
    image[8'h1F:8'h18] = unit_time_q;
    image[8'h2F:8'h2C] = difference_q;
    for (int i = 0; i < CONFIG_BYTES; i++)
      image[CONFIG_ADDRESS[8*i +: 8]] = config_q[i];
    image[8'h8E] = {7'h00, sync_status_q[0]};
    image[8'h8F] = {7'h00, sync_status_q[1]};
    image[8'h97:8'h90] = start_time_q;
    image[8'hAE] = {6'h00, latch_status_q[1:0]};
    image[8'hAF] = {6'h00, latch_status_q[3:2]};
    image[8'hCF:8'hB0] = stamp_q;
  end

  // Thread reads of the system time are answered by the thread itself from its frame's time
  for (genvar t = 0; t < 4; t++) begin : thread_port
    always_comb begin
      treg_rdata[t] = '0;
      if (treg_addr[t][11:8] == 4'h9)
        treg_rdata[t] = image[treg_addr[t][7:0]];
    end
  end

  logic [255:0][7:0] host_image;

  always_comb begin
    host_image = image;
    for (int s = 0; s < 4; s++)
      if (host_copy_valid_q && host_copy_stamp_q == 2'(s))
        host_image[8'hB4 + 8'(8 * s) +: 4] = host_copy_q;
  end

  always_comb begin
    hreg_rdata = '0;
    if (hreg_addr[11:8] == 4'h9)
      for (int lane = 0; lane < 4; lane++)
        hreg_rdata[8*lane +: 8] = host_image[{hreg_addr[7:2], 2'(lane)}];
  end

endmodule
