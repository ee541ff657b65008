// One logical mapping window: its registers at 0x0600 + 16 * index, written by
// datagrams only, and one compare that the four threads share. Thread t has the
// compare in every fourth cycle; it takes the thread's next data byte address and,
// a cycle later, keeps the hits and the physical address in that thread's result
// registers, which the thread reads in its cycle 3.

module map_window (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [3:0]       index,

  input  logic [3:0]       treg_en,
  input  logic [3:0]       treg_we,
  input  logic [3:0][11:0] treg_addr,
  input  logic [3:0][7:0]  treg_wdata,
  output logic [3:0][7:0]  treg_rdata,
  input  logic [11:2]      hreg_addr,
  output logic [31:0]      hreg_rdata,

  input  logic [3:0][31:0] logical_address,
  output logic [3:0]       read_hit,
  output logic [3:0]       write_hit,
  output logic [3:0][15:0] physical
);

  logic [31:0] logical_start;
  logic [15:0] length;
  logic [15:0] physical_start;
  logic        read_enable;
  logic        write_enable;
  logic        active;

  logic [31:0] logical_start_next;
  logic [15:0] length_next;
  logic [15:0] physical_start_next;
  logic        read_enable_next;
  logic        write_enable_next;
  logic        active_next;

  logic [7:0]       base;
  logic [3:0]       selected;
  logic [3:0]       thread_write;
  logic [3:0][3:0]  thread_byte;
  logic [15:0]      byte_write;
  logic [15:0][7:0] byte_data;

  assign base = {4'h6, index};

  // Register writes; where threads write one byte together, the lowest wins
  for (genvar t = 0; t < 4; t++) begin : thread_port
    assign selected[t] = treg_addr[t][11:4] == base;
    assign thread_write[t] = treg_en[t] & treg_we[t] & selected[t];
    assign thread_byte[t] = treg_addr[t][3:0];
  end

  always_comb begin
    byte_write = 16'd0;
    byte_data = '0;
    for (int t = 3; t >= 0; t--) begin
      if (thread_write[t]) begin
        byte_write[thread_byte[t]] = 1'b1;
        byte_data[thread_byte[t]] = treg_wdata[t];
      end
    end
  end

  always_comb begin
    logical_start_next = logical_start;
    length_next = length;
    physical_start_next = physical_start;
    read_enable_next = read_enable;
    write_enable_next = write_enable;
    active_next = active;
    for (int b = 0; b < 4; b++) begin
      if (byte_write[b]) begin
        logical_start_next[8 * b +: 8] = byte_data[b];
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (byte_write[4 + b]) begin
        length_next[8 * b +: 8] = byte_data[4 + b];
      end
      if (byte_write[8 + b]) begin
        physical_start_next[8 * b +: 8] = byte_data[8 + b];
      end
    end
    if (byte_write[11]) begin
      read_enable_next = byte_data[11][0];
      write_enable_next = byte_data[11][1];
    end
    if (byte_write[12]) begin
      active_next = byte_data[12][0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      logical_start <= 32'd0;
      length <= 16'd0;
      physical_start <= 16'd0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      active <= 1'b0;
    end else begin
      logical_start <= logical_start_next;
      length <= length_next;
      physical_start <= physical_start_next;
      read_enable <= read_enable_next;
      write_enable <= write_enable_next;
      active <= active_next;
    end
  end

  // Register reads
  logic [15:0][7:0] register_bytes;

  always_comb begin
    register_bytes = '0;
    register_bytes[0] = logical_start[7:0];
    register_bytes[1] = logical_start[15:8];
    register_bytes[2] = logical_start[23:16];
    register_bytes[3] = logical_start[31:24];
    register_bytes[4] = length[7:0];
    register_bytes[5] = length[15:8];
    register_bytes[8] = physical_start[7:0];
    register_bytes[9] = physical_start[15:8];
    register_bytes[11] = {6'd0, write_enable, read_enable};
    register_bytes[12] = {7'd0, active};
  end

  for (genvar t = 0; t < 4; t++) begin : thread_read
    assign treg_rdata[t] = selected[t] ? register_bytes[thread_byte[t]] : 8'd0;
  end

  always_comb begin
    hreg_rdata = 32'd0;
    if (hreg_addr[11:4] == base) begin
      hreg_rdata = {register_bytes[{hreg_addr[3:2], 2'd3}], register_bytes[{hreg_addr[3:2], 2'd2}], register_bytes[{hreg_addr[3:2], 2'd1}], register_bytes[{hreg_addr[3:2], 2'd0}]};
    end
  end

  // Compare slots. Thread t's address is taken in slot t, and its result is ready at the
  // end of the following cycle.
  logic [1:0] slot;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Shared compare, in two steps: the offset from the logical start, then the range
  // check and the physical address. A thread's logical address is that of its next
  // data byte, set at least five cycles before the byte reaches cycle 3 because RX
  // entries come five or more cycles apart, so the thread's slot and the result cycle
  // after it always fall in between. The compare reads the window registers as stored,
  // so a window write reaches a thread's result within five cycles. A thread's own
  // write of a window comes in a datagram ahead of the one that uses it, many cycles
  // earlier.
  logic [31:0] difference;
  logic        offset_fits;
  logic [15:0] offset;
  logic        in_range;
  logic [15:0] slot_physical;

  assign difference = logical_address[slot] - logical_start;

  always_ff @(posedge clk_core) begin
    offset_fits <= difference[31:16] == 16'd0;
    offset <= difference[15:0];
  end

  assign in_range = offset_fits & (offset < length);
  assign slot_physical = physical_start + offset;

  for (genvar t = 0; t < 4; t++) begin : result
    logic        read_result;
    logic        write_result;
    logic [15:0] physical_result;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        read_result <= 1'b0;
        write_result <= 1'b0;
      end else if (slot == 2'(t + 1)) begin
        read_result <= active & read_enable & in_range;
        write_result <= active & write_enable & in_range;
      end
    end

    always_ff @(posedge clk_core) begin
      if (slot == 2'(t + 1)) begin
        physical_result <= slot_physical;
      end
    end

    assign read_hit[t] = read_result;
    assign write_hit[t] = write_result;
    assign physical[t] = physical_result;
  end

endmodule
