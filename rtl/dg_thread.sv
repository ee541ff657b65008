// Datagram thread of one receive port. Every RX entry runs through the same
// pipeline to its TX entry: decode (cycle 2), window select and physical address
// (3), memory and register requests (4), macro read (5), merge (6) and TX write (7),
// while the windows compare the next data byte's logical address ahead of time.
// Only a memory read can hold a byte in cycle 4, for at most three cycles, and the
// byte spacing of the MII ports keeps the next byte clear of it. A frame claims its
// route at SOF, and its EOF entry carries the receive and length verdict to the
// transmitter and to the mailbox hand-over.

module dg_thread #(
  parameter int WINDOWS = 8
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     process_enable,
  input  logic [15:0]              station_address,
  input  logic [15:0]              ecat_event,

  input  logic                     rx_valid,
  input  logic                     rx_sof,
  input  logic                     rx_eof,
  input  logic                     rx_err,
  input  logic [7:0]               rx_data,
  input  logic [63:0]              rx_time,
  input  logic                     rx_in_reset,
  input  logic [3:0]               tx_in_reset,
  input  logic [3:0][7:0]          underrun_count,

  output logic                     route_req,
  output logic                     route_release,
  input  logic [1:0]               route_port,
  input  logic                     route_ok,
  input  logic                     route_pass_port0,

  output logic                     tx_wr,
  output logic [10:0]              tx_entry,

  output logic [31:0]              logical_address,
  input  logic [WINDOWS-1:0]       window_read_hit,
  input  logic [WINDOWS-1:0]       window_write_hit,
  input  logic [WINDOWS-1:0][15:0] window_physical,

  output logic                     treg_en,
  output logic                     treg_we,
  output logic                     treg_re,
  output logic [11:0]              treg_addr,
  output logic [7:0]               treg_wdata,
  input  logic [7:0]               treg_rdata,

  output logic                     mem_read,
  output logic [4:0]               mem_read_target,
  output logic [11:0]              mem_read_address,
  input  logic                     mem_grant,
  input  logic [31:0]              mem_rdata,
  output logic                     mem_write,
  output logic [4:0]               mem_write_target,
  output logic [13:0]              mem_write_address,
  output logic [7:0]               mem_write_data,
  output logic                     mem_flush,

  output logic                     mailbox_read_access,
  output logic                     mailbox_read_first,
  output logic                     mailbox_read_last,
  input  logic                     mailbox_read_deny,
  output logic                     mailbox_write_access,
  output logic                     mailbox_write_first,
  output logic                     mailbox_write_last,
  input  logic                     mailbox_write_deny,
  output logic                     frame_end,
  output logic                     frame_good
);

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_ACTIVE = 2'd1;
  localparam logic [1:0] FRAME_DISCARD = 2'd2;

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_DATA = 2'd1;
  localparam logic [1:0] PHASE_WKC = 2'd2;
  localparam logic [1:0] PHASE_DONE = 2'd3;

  // Clock gates
  logic header_clock;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;
  logic stage6_clock;
  logic stage7_clock;
  logic held_clock;

  // Cycle 2: frame state
  logic [1:0] frame_state;
  logic       claimed;
  logic [1:0] tx_port;
  logic       pass_port0;
  logic       frame_execute;
  logic       tx_reset_seen;
  logic [7:0] underrun_snapshot;
  logic [5:0] idle_cycles;

  logic        sfd_seen;
  logic [11:0] byte_count;
  logic        ethertype_high;
  logic        ethercat;
  logic        frame_tagged;
  logic        as_received;
  logic        parse;
  logic [2:0]  fcs_count;
  logic [1:0]  phase;
  logic [3:0]  header_index;
  logic [10:0] remaining;

  logic [7:0]  length_low;
  logic [11:0] tag_position;
  logic [11:0] end_position;
  logic [3:0]  command;
  logic [31:0] datagram_address;
  logic        more;
  logic        adp_zero;
  logic        adp_station;
  logic [31:0] byte_address;

  logic       rx_resetting;
  logic [3:0] tx_resetting;
  logic [3:0][7:0] underruns;

  logic can_start;
  logic start_entry;
  logic start_now;
  logic refused;
  logic abort;
  logic take;
  logic pipeline_busy;

  // Stage 3 payload
  logic        stage3_valid;
  logic        stage3_sof;
  logic        stage3_eof;
  logic        stage3_bad;
  logic        stage3_as_received;
  logic        stage3_tag;
  logic [7:0]  stage3_data;
  logic        stage3_command;
  logic        stage3_adp_low;
  logic        stage3_adp_high;
  logic        stage3_length_high;
  logic        stage3_irq_low;
  logic        stage3_irq_high;
  logic        stage3_datagram_data;
  logic        stage3_wkc_low;
  logic        stage3_wkc_high;
  logic        stage3_read;
  logic        stage3_write;
  logic        stage3_logical;
  logic        stage3_or;
  logic        stage3_read_write;
  logic [15:0] stage3_address;

  // Stage 4 payload
  logic        stage4_valid;
  logic        stage4_first;
  logic        stage4_sof;
  logic        stage4_eof;
  logic        stage4_bad;
  logic        stage4_as_received;
  logic        stage4_tag;
  logic [7:0]  stage4_data;
  logic        stage4_adp_low;
  logic        stage4_adp_high;
  logic        stage4_length_high;
  logic        stage4_irq_low;
  logic        stage4_irq_high;
  logic        stage4_datagram_data;
  logic        stage4_wkc_low;
  logic        stage4_wkc_high;
  logic        stage4_or;
  logic        stage4_read_write;
  logic        stage4_fresh;
  logic        stage4_held;
  logic        stage4_register;
  logic        stage4_time;
  logic        stage4_write_any;
  logic        stage4_patch;
  logic [2:0]  stage4_read_lane;
  logic [1:0]  stage4_write_lane;
  logic        treg_deferred;
  logic [11:0] deferred_addr;

  // Stage 5 payload
  logic        stage5_valid;
  logic        stage5_sof;
  logic        stage5_eof;
  logic        stage5_bad;
  logic        stage5_as_received;
  logic        stage5_tag;
  logic [7:0]  stage5_data;
  logic        stage5_adp_low;
  logic        stage5_adp_high;
  logic        stage5_length_high;
  logic        stage5_irq_low;
  logic        stage5_irq_high;
  logic        stage5_datagram_data;
  logic        stage5_wkc_low;
  logic        stage5_wkc_high;
  logic        stage5_or;
  logic        stage5_fresh;
  logic        stage5_held;
  logic        stage5_register;
  logic        stage5_time;
  logic        stage5_patch;
  logic [2:0]  stage5_read_lane;
  logic [1:0]  stage5_write_lane;
  logic [1:0]  stage5_increment;

  // Stage 6 payload
  logic        stage6_valid;
  logic        stage6_sof;
  logic        stage6_eof;
  logic        stage6_bad;
  logic        stage6_as_received;
  logic        stage6_tag;
  logic [7:0]  stage6_data;
  logic        stage6_adp_low;
  logic        stage6_adp_high;
  logic        stage6_length_high;
  logic        stage6_irq_low;
  logic        stage6_irq_high;
  logic        stage6_datagram_data;
  logic        stage6_wkc_low;
  logic        stage6_wkc_high;
  logic        stage6_or;
  logic        stage6_fresh;
  logic        stage6_held;
  logic        stage6_register;
  logic        stage6_time;
  logic        stage6_patch;
  logic [1:0]  stage6_read_lane;
  logic [1:0]  stage6_write_lane;
  logic [1:0]  stage6_increment;
  logic [7:0]  stage6_register_byte;

  // Held read word
  logic        held_valid;
  logic [13:0] held_tag;
  logic [31:0] held_word;

  // Working counter flags of the current datagram
  logic datagram_read_done;
  logic datagram_write_done;
  logic carry;

  // Stage 2 decode results
  logic        decode_sof;
  logic        decode_eof;
  logic        decode_bad;
  logic        decode_as_received;
  logic        decode_tag;
  logic        decode_command;
  logic        decode_adp_low;
  logic        decode_adp_high;
  logic        decode_length_high;
  logic        decode_irq_low;
  logic        decode_irq_high;
  logic        decode_datagram_data;
  logic        decode_wkc_low;
  logic        decode_wkc_high;
  logic        decode_cut;

  logic        sfd_seen_next;
  logic [11:0] byte_count_next;
  logic        ethertype_high_next;
  logic        ethercat_next;
  logic        frame_tagged_next;
  logic        as_received_next;
  logic        parse_next;
  logic [2:0]  fcs_count_next;
  logic [1:0]  phase_next;
  logic [3:0]  header_index_next;
  logic [10:0] remaining_next;
  logic [11:0] frame_length;
  logic [11:0] tag_position_next;
  logic        length_byte;
  logic        type_byte;
  logic        header_byte;

  logic command_ap;
  logic command_fp;
  logic command_broadcast;
  logic command_logical;
  logic command_armw;
  logic command_frmw;
  logic command_read;
  logic command_write;
  logic command_read_write;
  logic node_addressed;
  logic datagram_read;
  logic datagram_write;
  logic datagram_adp_increment;
  logic [15:0] adp_arrival;

  // Port-strip status. It comes from the west edge, so we register it here and act a
  // cycle late: an abort, the start refusal and the underrun snapshot and compare all use
  // these copies, which keeps them consistent with each other.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rx_resetting <= 1'b1;
      tx_resetting <= 4'hF;
      underruns <= '0;
    end else begin
      rx_resetting <= rx_in_reset;
      tx_resetting <= tx_in_reset;
      underruns <= underrun_count;
    end
  end

  // Frame start and abort
  assign pipeline_busy = stage3_valid | stage4_valid | stage5_valid | stage6_valid | claimed | route_req;
  assign can_start = (frame_state != FRAME_ACTIVE) & ~pipeline_busy & ~rx_resetting & ~(|tx_resetting);
  assign start_entry = rx_valid & rx_sof & can_start;
  assign start_now = route_req & route_ok;
  assign refused = route_req & ~route_ok;
  assign abort = (frame_state == FRAME_ACTIVE) & (rx_resetting | tx_resetting[tx_port] | idle_cycles[5] | (rx_valid & rx_sof));
  assign take = start_entry | (rx_valid & (frame_state == FRAME_ACTIVE) & ~abort);

  // We pass the SOF entry on to cycle 3 before its route is known, and the answer to the
  // registered request keeps or drops it there. This keeps port routing off the path from the
  // RX buffer. The next entry comes at least three cycles behind the SOF entry.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      route_req <= 1'b0;
    end else begin
      route_req <= start_entry;
    end
  end

  // Frame state
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      claimed <= 1'b0;
      tx_port <= 2'd0;
      pass_port0 <= 1'b0;
      frame_execute <= 1'b0;
      tx_reset_seen <= 1'b0;
      underrun_snapshot <= 8'd0;
      idle_cycles <= 6'd0;
    end else begin
      if (abort) begin
        frame_state <= FRAME_DISCARD;
      end else if (start_now) begin
        frame_state <= FRAME_ACTIVE;
      end else if (route_req) begin
        frame_state <= FRAME_DISCARD;
      end else if (take & (rx_eof | decode_cut)) begin
        frame_state <= rx_eof ? FRAME_IDLE : FRAME_DISCARD;
      end else if (rx_valid & rx_eof & (frame_state == FRAME_DISCARD)) begin
        frame_state <= FRAME_IDLE;
      end

      if (start_now) begin
        claimed <= 1'b1;
      end else if (abort | (stage6_valid & stage6_eof)) begin
        claimed <= 1'b0;
      end

      if (start_now) begin
        tx_port <= route_port;
        pass_port0 <= route_pass_port0;
        frame_execute <= process_enable;
        underrun_snapshot <= underruns[route_port];
      end

      if (start_now) begin
        tx_reset_seen <= 1'b0;
      end else if (claimed & tx_resetting[tx_port]) begin
        tx_reset_seen <= 1'b1;
      end

      if ((frame_state != FRAME_ACTIVE) | rx_valid) begin
        idle_cycles <= 6'd0;
      end else begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end
  end

  // Command decode
  assign command_ap = (command == 4'd1) | (command == 4'd2) | (command == 4'd3);
  assign command_fp = (command == 4'd4) | (command == 4'd5) | (command == 4'd6);
  assign command_broadcast = (command == 4'd7) | (command == 4'd8) | (command == 4'd9);
  assign command_logical = (command == 4'd10) | (command == 4'd11) | (command == 4'd12);
  assign command_armw = command == 4'd13;
  assign command_frmw = command == 4'd14;
  assign command_read = (command == 4'd1) | (command == 4'd4) | (command == 4'd7) | (command == 4'd10);
  assign command_write = (command == 4'd2) | (command == 4'd5) | (command == 4'd8) | (command == 4'd11);
  assign command_read_write = (command == 4'd3) | (command == 4'd6) | (command == 4'd9) | (command == 4'd12);

  assign node_addressed = (command_ap & adp_zero) | (command_fp & adp_station) | command_broadcast | command_logical;
  assign datagram_read = frame_execute & ((node_addressed & (command_read | command_read_write)) | (command_armw & adp_zero) | (command_frmw & adp_station));
  assign datagram_write = frame_execute & ((node_addressed & (command_write | command_read_write)) | (command_armw & ~adp_zero) | (command_frmw & ~adp_station));
  assign datagram_adp_increment = frame_execute & (command_ap | command_broadcast | command_armw);
  assign adp_arrival = {rx_data, datagram_address[7:0]};

  assign frame_length = 12'd16 + {1'b0, rx_data[2:0], length_low};
  assign tag_position_next = (frame_length < 12'd60) ? 12'd60 : frame_length;

  // Cycle 2: byte position and field decode
  always_comb begin
    decode_sof = start_entry;
    decode_eof = 1'b0;
    decode_bad = 1'b0;
    decode_as_received = as_received;
    decode_tag = 1'b0;
    decode_command = 1'b0;
    decode_adp_low = 1'b0;
    decode_adp_high = 1'b0;
    decode_length_high = 1'b0;
    decode_irq_low = 1'b0;
    decode_irq_high = 1'b0;
    decode_datagram_data = 1'b0;
    decode_wkc_low = 1'b0;
    decode_wkc_high = 1'b0;
    decode_cut = 1'b0;
    length_byte = 1'b0;
    type_byte = 1'b0;
    header_byte = 1'b0;

    sfd_seen_next = sfd_seen;
    byte_count_next = byte_count;
    ethertype_high_next = ethertype_high;
    ethercat_next = ethercat;
    frame_tagged_next = frame_tagged;
    as_received_next = as_received;
    parse_next = parse;
    fcs_count_next = fcs_count;
    phase_next = phase;
    header_index_next = header_index;
    remaining_next = remaining;

    if (rx_eof) begin
      decode_eof = 1'b1;
      decode_bad = rx_err | (~as_received & (~frame_tagged | (fcs_count != 3'd4)));
    end else if (~sfd_seen) begin
      sfd_seen_next = rx_data == 8'hD5;
    end else begin
      byte_count_next = byte_count + 12'd1;

      length_byte = byte_count == 12'd14;
      type_byte = byte_count == 12'd15;

      if (byte_count == 12'd12) begin
        ethertype_high_next = rx_data == 8'h88;
      end
      if (byte_count == 12'd13) begin
        ethercat_next = ethertype_high & (rx_data == 8'hA4);
        as_received_next = ~(ethertype_high & (rx_data == 8'hA4));
      end
      if ((byte_count == 12'd15) & ethercat) begin
        frame_tagged_next = rx_data[7:4] == 4'd1;
        as_received_next = rx_data[7:4] != 4'd1;
        parse_next = rx_data[7:4] == 4'd1;
        phase_next = PHASE_HEADER;
        header_index_next = 4'd0;
      end

      if (fcs_count == 3'd4) begin
        decode_cut = 1'b1;
      end else if (fcs_count != 3'd0) begin
        fcs_count_next = fcs_count + 3'd1;
      end else if (frame_tagged & (byte_count == tag_position)) begin
        decode_tag = 1'b1;
        fcs_count_next = 3'd1;
        parse_next = 1'b0;
      end else if (parse & (byte_count == end_position)) begin
        parse_next = 1'b0;
      end else if (parse) begin
        case (phase)
          PHASE_HEADER: begin
            header_byte = 1'b1;
            header_index_next = header_index + 4'd1;
            decode_command = header_index == 4'd0;
            decode_adp_low = (header_index == 4'd2) & datagram_adp_increment;
            decode_adp_high = (header_index == 4'd3) & datagram_adp_increment;
            decode_irq_low = (header_index == 4'd8) & frame_execute;
            decode_irq_high = (header_index == 4'd9) & frame_execute;
            if (header_index == 4'd6) begin
              remaining_next[7:0] = rx_data;
            end
            if (header_index == 4'd7) begin
              remaining_next[10:8] = rx_data[2:0];
              decode_length_high = 1'b1;
              decode_cut = pass_port0 & rx_data[6];
            end
            if (header_index == 4'd9) begin
              phase_next = (remaining == 11'd0) ? PHASE_WKC : PHASE_DATA;
              header_index_next = 4'd0;
            end
          end
          PHASE_DATA: begin
            decode_datagram_data = 1'b1;
            remaining_next = remaining - 11'd1;
            if (remaining == 11'd1) begin
              phase_next = PHASE_WKC;
            end
          end
          PHASE_WKC: begin
            header_index_next = header_index + 4'd1;
            decode_wkc_low = header_index == 4'd0;
            decode_wkc_high = header_index == 4'd1;
            if (header_index == 4'd1) begin
              phase_next = more ? PHASE_HEADER : PHASE_DONE;
              header_index_next = 4'd0;
              parse_next = more;
            end
          end
          default: begin
            parse_next = 1'b0;
          end
        endcase
      end
    end

    if (decode_cut) begin
      decode_eof = 1'b1;
      decode_bad = 1'b1;
      decode_command = 1'b0;
      decode_length_high = 1'b0;
    end
  end

  // Frame parse state, cleared between frames
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sfd_seen <= 1'b0;
      byte_count <= 12'd0;
      ethertype_high <= 1'b0;
      ethercat <= 1'b0;
      frame_tagged <= 1'b0;
      as_received <= 1'b0;
      parse <= 1'b0;
      fcs_count <= 3'd0;
      phase <= PHASE_DONE;
      header_index <= 4'd0;
      remaining <= 11'd0;
    end else if (frame_state != FRAME_ACTIVE) begin
      sfd_seen <= start_now & (stage3_data == 8'hD5);
      byte_count <= 12'd0;
      ethertype_high <= 1'b0;
      ethercat <= 1'b0;
      frame_tagged <= 1'b0;
      as_received <= 1'b0;
      parse <= 1'b0;
      fcs_count <= 3'd0;
      phase <= PHASE_DONE;
      header_index <= 4'd0;
      remaining <= 11'd0;
    end else if (take) begin
      sfd_seen <= sfd_seen_next;
      byte_count <= byte_count_next;
      ethertype_high <= ethertype_high_next;
      ethercat <= ethercat_next;
      frame_tagged <= frame_tagged_next;
      as_received <= as_received_next;
      parse <= parse_next;
      fcs_count <= fcs_count_next;
      phase <= phase_next;
      header_index <= header_index_next;
      remaining <= remaining_next;
    end
  end

  // Frame and datagram header fields
  clock_gate u_header_gate (
    .clk(clk_core),
    .enable(take),
    .test_mode(test_mode),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (length_byte) begin
      length_low <= rx_data;
    end
    if (type_byte) begin
      tag_position <= tag_position_next;
      end_position <= frame_length;
    end
    if (header_byte) begin
      case (header_index)
        4'd0: command <= (rx_data > 8'd14) ? 4'd0 : rx_data[3:0];
        4'd2: datagram_address[7:0] <= rx_data;
        4'd3: datagram_address[15:8] <= rx_data;
        4'd4: datagram_address[23:16] <= rx_data;
        4'd5: datagram_address[31:24] <= rx_data;
        4'd7: more <= rx_data[7];
        default: ;
      endcase
      if (header_index == 4'd3) begin
        adp_zero <= adp_arrival == 16'd0;
        adp_station <= adp_arrival == station_address;
      end
      if (header_index == 4'd9) begin
        byte_address <= command_logical ? datagram_address : {16'd0, datagram_address[31:16]};
      end
    end
    if (decode_datagram_data) begin
      byte_address[15:0] <= byte_address[15:0] + 16'd1;
      byte_address[31:16] <= byte_address[31:16] + {15'd0, command_logical & (&byte_address[15:0])};
    end
  end

  // Stage 3 register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= take & ~abort;
    end
  end

  clock_gate u_stage3_gate (
    .clk(clk_core),
    .enable(take),
    .test_mode(test_mode),
    .gated_clk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_sof <= decode_sof;
    stage3_eof <= decode_eof;
    stage3_bad <= decode_bad;
    stage3_as_received <= decode_as_received;
    stage3_tag <= decode_tag;
    stage3_data <= rx_data;
    stage3_command <= decode_command;
    stage3_adp_low <= decode_adp_low;
    stage3_adp_high <= decode_adp_high;
    stage3_length_high <= decode_length_high;
    stage3_irq_low <= decode_irq_low;
    stage3_irq_high <= decode_irq_high;
    stage3_datagram_data <= decode_datagram_data;
    stage3_wkc_low <= decode_wkc_low;
    stage3_wkc_high <= decode_wkc_high;
    stage3_read <= datagram_read;
    stage3_write <= datagram_write;
    stage3_logical <= command_logical;
    stage3_or <= (command == 4'd7) | (command == 4'd9);
    stage3_read_write <= command_read_write;
    stage3_address <= byte_address[15:0];
  end

  assign logical_address = byte_address;

  // Cycle 3: window select, physical address, target and requests
  logic [WINDOWS-1:0] read_select;
  logic [WINDOWS-1:0] write_select;
  logic [15:0] read_window_physical;
  logic [15:0] write_window_physical;
  logic [15:0] read_physical;
  logic [15:0] write_physical;
  logic read_wanted;
  logic write_wanted;
  logic read_is_register;
  logic read_is_time;
  logic read_is_process;
  logic read_is_mailbox;
  logic write_is_register;
  logic write_is_process;
  logic write_is_mailbox;
  logic held_read_hit;
  logic held_write_hit;
  logic same_word;
  logic same_address;
  logic fresh_read;
  logic held_read;
  logic register_read;
  logic time_read;
  logic memory_write;
  logic register_write;
  logic patch;
  logic [4:0] read_target;
  logic [4:0] write_target;

  always_comb begin
    read_select = '0;
    write_select = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (window_read_hit[w]) begin
        read_select = '0;
        read_select[w] = 1'b1;
      end
      if (window_write_hit[w]) begin
        write_select = '0;
        write_select[w] = 1'b1;
      end
    end
  end

  always_comb begin
    read_window_physical = 16'd0;
    write_window_physical = 16'd0;
    for (int w = 0; w < WINDOWS; w++) begin
      read_window_physical = read_window_physical | (window_physical[w] & {16{read_select[w]}});
      write_window_physical = write_window_physical | (window_physical[w] & {16{write_select[w]}});
    end
  end

  assign read_physical = stage3_logical ? read_window_physical : stage3_address;
  assign write_physical = stage3_logical ? write_window_physical : stage3_address;
  assign read_wanted = stage3_valid & stage3_datagram_data & stage3_read & (~stage3_logical | (|window_read_hit));
  assign write_wanted = stage3_valid & stage3_datagram_data & stage3_write & (~stage3_logical | (|window_write_hit));

  assign read_is_register = read_physical[15:12] == 4'h0;
  assign read_is_time = read_physical[15:3] == 13'h0122;
  assign read_is_process = (read_physical[15:12] == 4'h1) | (read_physical[15:12] == 4'h2);
  assign read_is_mailbox = read_physical[15:10] == 6'b001101;
  assign write_is_register = write_physical[15:12] == 4'h0;
  assign write_is_process = (write_physical[15:12] == 4'h1) | (write_physical[15:12] == 4'h2);
  assign write_is_mailbox = write_physical[15:10] == 6'b001100;

  assign held_read_hit = held_valid & (held_tag == read_physical[15:2]);
  assign held_write_hit = held_valid & (held_tag == write_physical[15:2]);
  assign same_word = read_physical[15:2] == write_physical[15:2];
  assign same_address = read_physical == write_physical;

  assign fresh_read = read_wanted & (read_is_process | read_is_mailbox) & ~held_read_hit;
  assign held_read = read_wanted & (read_is_process | read_is_mailbox) & held_read_hit;
  assign register_read = read_wanted & read_is_register & ~read_is_time;
  assign time_read = read_wanted & read_is_time;
  assign memory_write = write_wanted & (write_is_process | write_is_mailbox);
  assign register_write = write_wanted & write_is_register;
  assign patch = write_wanted & write_is_process & (fresh_read ? same_word : held_write_hit);

  always_comb begin
    read_target = '0;
    write_target = '0;
    read_target[{1'b0, read_physical[3:2]}] = read_is_process;
    read_target[4] = read_is_mailbox;
    write_target[{1'b0, write_physical[3:2]}] = write_is_process;
    write_target[4] = write_is_mailbox;
  end

  // Held word tag
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_tag <= 14'd0;
    end else begin
      if (abort | (stage3_valid & stage3_command) | (mailbox_read_access & mailbox_read_deny)) begin
        held_valid <= 1'b0;
      end else if (fresh_read) begin
        held_valid <= 1'b1;
      end
      if (fresh_read) begin
        held_tag <= read_physical[15:2];
      end
    end
  end

  // Stage 4 register and requests
  logic read_denied;
  logic write_denied;
  logic fire;

  assign read_denied = mailbox_read_access & mailbox_read_deny;
  assign write_denied = mailbox_write_access & mailbox_write_deny;
  assign fire = stage4_valid & (~mem_read | mem_grant | read_denied);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      mem_flush <= 1'b0;
      treg_en <= 1'b0;
      treg_we <= 1'b0;
      treg_re <= 1'b0;
      treg_deferred <= 1'b0;
      mailbox_read_access <= 1'b0;
      mailbox_read_first <= 1'b0;
      mailbox_read_last <= 1'b0;
      mailbox_write_access <= 1'b0;
      mailbox_write_first <= 1'b0;
      mailbox_write_last <= 1'b0;
    end else begin
      stage4_valid <= ~abort & ((stage3_valid & ~refused) | (stage4_valid & ~fire));
      stage4_first <= ~abort & stage3_valid & ~refused;
      mem_read <= ~abort & (fresh_read | (mem_read & ~mem_grant & ~read_denied));
      mem_write <= ~abort & memory_write;
      // The word in the arbiter's write buffer goes back at a working counter, at the frame's
      // end, on an abort, and with each byte once processing has stopped (parse, after the
      // byte in stage 3, is clear): at b16 + length, at the tag, or after the last datagram.
      // With nothing in the buffer a flush does nothing.
      mem_flush <= abort | (stage3_valid & (stage3_wkc_low | stage3_eof | ~parse));
      treg_en <= ~abort & (register_read | register_write | treg_deferred);
      treg_we <= ~abort & ((register_write & (~register_read | same_address)) | treg_deferred);
      treg_re <= ~abort & register_read;
      treg_deferred <= ~abort & register_read & register_write & ~same_address;
      mailbox_read_access <= ~abort & read_wanted & read_is_mailbox;
      mailbox_read_first <= read_physical[9:0] == 10'h000;
      mailbox_read_last <= read_physical[9:0] == 10'h3FF;
      mailbox_write_access <= ~abort & write_wanted & write_is_mailbox;
      mailbox_write_first <= write_physical[9:0] == 10'h000;
      mailbox_write_last <= write_physical[9:0] == 10'h3FF;
    end
  end

  clock_gate u_stage4_gate (
    .clk(clk_core),
    .enable(stage3_valid | treg_deferred),
    .test_mode(test_mode),
    .gated_clk(stage4_clock)
  );

  // A register read and a register write of different addresses in one byte
  // (LRW through two windows) share the byte port, so the write follows a cycle later.
  always_ff @(posedge stage4_clock) begin
    if (treg_deferred) begin
      treg_addr <= deferred_addr;
    end else begin
      stage4_sof <= stage3_sof;
      stage4_eof <= stage3_eof;
      stage4_bad <= stage3_bad;
      stage4_as_received <= stage3_as_received;
      stage4_tag <= stage3_tag;
      stage4_data <= stage3_data;
      stage4_adp_low <= stage3_adp_low;
      stage4_adp_high <= stage3_adp_high;
      stage4_length_high <= stage3_length_high;
      stage4_irq_low <= stage3_irq_low;
      stage4_irq_high <= stage3_irq_high;
      stage4_datagram_data <= stage3_datagram_data;
      stage4_wkc_low <= stage3_wkc_low;
      stage4_wkc_high <= stage3_wkc_high;
      stage4_or <= stage3_or;
      stage4_read_write <= stage3_read_write;
      stage4_fresh <= fresh_read;
      stage4_held <= held_read;
      stage4_register <= register_read;
      stage4_time <= time_read;
      stage4_write_any <= memory_write | register_write;
      stage4_patch <= patch;
      stage4_read_lane <= read_physical[2:0];
      stage4_write_lane <= write_physical[1:0];
      mem_read_target <= read_target;
      mem_read_address <= read_physical[13:2];
      mem_write_target <= write_target;
      mem_write_address <= write_physical[13:0];
      mem_write_data <= stage3_data;
      treg_addr <= register_read ? read_physical[11:0] : write_physical[11:0];
      treg_wdata <= stage3_data;
      deferred_addr <= write_physical[11:0];
    end
  end

  // Working counter flags
  logic read_performed;
  logic write_performed;
  logic [1:0] increment;

  assign read_performed = stage4_first & (stage4_fresh | stage4_held | stage4_register | stage4_time) & ~read_denied;
  assign write_performed = stage4_first & stage4_write_any & ~write_denied;
  assign increment = {1'b0, datagram_read_done} + ((datagram_write_done & stage4_read_write) ? 2'd2 : {1'b0, datagram_write_done});

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      datagram_read_done <= 1'b0;
      datagram_write_done <= 1'b0;
    end else if (start_now | (stage4_first & stage4_wkc_low)) begin
      datagram_read_done <= 1'b0;
      datagram_write_done <= 1'b0;
    end else begin
      datagram_read_done <= datagram_read_done | read_performed;
      datagram_write_done <= datagram_write_done | write_performed;
    end
  end

  // Stage 5 register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= fire & ~abort;
    end
  end

  clock_gate u_stage5_gate (
    .clk(clk_core),
    .enable(fire),
    .test_mode(test_mode),
    .gated_clk(stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_sof <= stage4_sof;
    stage5_eof <= stage4_eof;
    stage5_bad <= stage4_bad;
    stage5_as_received <= stage4_as_received;
    stage5_tag <= stage4_tag;
    stage5_data <= stage4_data;
    stage5_adp_low <= stage4_adp_low;
    stage5_adp_high <= stage4_adp_high;
    stage5_length_high <= stage4_length_high;
    stage5_irq_low <= stage4_irq_low;
    stage5_irq_high <= stage4_irq_high;
    stage5_datagram_data <= stage4_datagram_data;
    stage5_wkc_low <= stage4_wkc_low;
    stage5_wkc_high <= stage4_wkc_high;
    stage5_or <= stage4_or;
    stage5_fresh <= stage4_fresh & ~read_denied;
    stage5_held <= stage4_held & ~read_denied;
    stage5_register <= stage4_register;
    stage5_time <= stage4_time;
    stage5_patch <= stage4_patch;
    stage5_read_lane <= stage4_read_lane;
    stage5_write_lane <= stage4_write_lane;
    stage5_increment <= increment;
  end

  // Stage 6 register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid & ~abort;
    end
  end

  clock_gate u_stage6_gate (
    .clk(clk_core),
    .enable(stage5_valid),
    .test_mode(test_mode),
    .gated_clk(stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    stage6_sof <= stage5_sof;
    stage6_eof <= stage5_eof;
    stage6_bad <= stage5_bad;
    stage6_as_received <= stage5_as_received;
    stage6_tag <= stage5_tag;
    stage6_data <= stage5_data;
    stage6_adp_low <= stage5_adp_low;
    stage6_adp_high <= stage5_adp_high;
    stage6_length_high <= stage5_length_high;
    stage6_irq_low <= stage5_irq_low;
    stage6_irq_high <= stage5_irq_high;
    stage6_datagram_data <= stage5_datagram_data;
    stage6_wkc_low <= stage5_wkc_low;
    stage6_wkc_high <= stage5_wkc_high;
    stage6_or <= stage5_or;
    stage6_fresh <= stage5_fresh;
    stage6_held <= stage5_held;
    stage6_register <= stage5_register;
    stage6_time <= stage5_time;
    stage6_patch <= stage5_patch;
    stage6_read_lane <= stage5_read_lane[1:0];
    stage6_write_lane <= stage5_write_lane;
    stage6_increment <= stage5_increment;
    // The frame's time stamp comes from the port strip, so its byte is picked a cycle early
    stage6_register_byte <= stage5_time ? rx_time[8 * stage5_read_lane +: 8] : treg_rdata;
  end

  // Cycle 6: merge
  logic [31:0] memory_word;
  logic [7:0]  memory_byte;
  logic [7:0]  read_byte;
  logic        read_any;
  logic [7:0]  addend;
  logic [8:0]  sum;
  logic [7:0]  output_byte;
  logic [31:0] patched_word;

  assign memory_word = stage6_fresh ? mem_rdata : held_word;
  assign memory_byte = memory_word[8 * stage6_read_lane +: 8];
  assign read_any = stage6_fresh | stage6_held | stage6_register | stage6_time;

  assign read_byte = (stage6_register | stage6_time) ? stage6_register_byte : memory_byte;

  always_comb begin
    if (stage6_adp_low) begin
      addend = 8'd1;
    end else if (stage6_wkc_low) begin
      addend = {6'd0, stage6_increment};
    end else if (stage6_adp_high | stage6_wkc_high) begin
      addend = {7'd0, carry};
    end else begin
      addend = 8'd0;
    end
  end

  assign sum = {1'b0, stage6_data} + {1'b0, addend};

  always_comb begin
    output_byte = sum[7:0];
    if (stage6_datagram_data & read_any) begin
      output_byte = stage6_or ? (stage6_data | read_byte) : read_byte;
    end
    if (stage6_length_high & pass_port0) begin
      output_byte = stage6_data | 8'h40;
    end
    if (stage6_irq_low) begin
      output_byte = stage6_data | ecat_event[7:0];
    end
    if (stage6_irq_high) begin
      output_byte = stage6_data | ecat_event[15:8];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 1'b0;
    end else if (stage6_valid & (stage6_adp_low | stage6_wkc_low)) begin
      carry <= sum[8];
    end
  end

  // Held word, with this thread's own writes merged in after the byte is read
  always_comb begin
    patched_word = memory_word;
    if (stage6_patch) begin
      patched_word[8 * stage6_write_lane +: 8] = stage6_data;
    end
  end

  clock_gate u_held_gate (
    .clk(clk_core),
    .enable(stage6_valid & (stage6_fresh | stage6_patch)),
    .test_mode(test_mode),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= patched_word;
  end

  // Stage 7: TX write and frame end. The verdict in frame_good stays until the
  // next frame ends and falls when the frame's TX port underruns.
  logic frame_done;
  logic no_underrun;

  assign frame_done = abort | (stage6_valid & stage6_eof);
  assign no_underrun = underruns[tx_port] == underrun_snapshot;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tx_wr <= 1'b0;
      route_release <= 1'b0;
      frame_end <= 1'b0;
      frame_good <= 1'b0;
    end else begin
      tx_wr <= abort | stage6_valid;
      route_release <= frame_done;
      frame_end <= frame_done;
      if (frame_done) begin
        frame_good <= ~abort & ~stage6_bad & ~tx_reset_seen & no_underrun;
      end else begin
        frame_good <= frame_good & no_underrun;
      end
    end
  end

  clock_gate u_stage7_gate (
    .clk(clk_core),
    .enable(abort | stage6_valid),
    .test_mode(test_mode),
    .gated_clk(stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    if (abort) begin
      tx_entry <= {1'b0, 1'b1, 1'b1, 8'd0};
    end else if (stage6_eof) begin
      tx_entry <= {1'b0, 1'b1, stage6_bad, 7'd0, stage6_as_received};
    end else begin
      tx_entry <= {stage6_sof, 1'b0, stage6_tag, output_byte};
    end
  end

  // Assertions, left out of the four-state Icarus run, which has no concurrent ones
`ifndef __ICARUS__
  // A logical data byte leaves cycle 2 with an address that stood for five cycles, a
  // full round of the window compare slots and the result cycle, so its window results
  // are fresh
  assert property (@(posedge clk_core)
    !(take & decode_datagram_data & command_logical) || ((byte_address == $past(byte_address)) && ($past(byte_address) == $past(byte_address, 2)) && ($past(byte_address, 2) == $past(byte_address, 3)) && ($past(byte_address, 3) == $past(byte_address, 4))));

  // A byte never enters cycle 4 while the one before still waits for its read
  assert property (@(posedge clk_core)
    !(stage3_valid & ((stage4_valid & ~fire) | treg_deferred)));
`endif

endmodule
