// MII transmit MAC of one port.
// We send each buffer entry as two nibbles, low first, through the output register, and compute
// CRC-32 over the bytes after the first 0xD5. The tagged entry and the three behind it go out as
// our own FCS; an untagged frame ends as received when its EOF entry has data bit 0 set, and gets
// the FCS appended otherwise. The last FCS byte is inverted when the EOF entry says bad or the
// buffer runs empty in mid-frame, which we count in Gray code. Each frame that ends with our FCS
// toggles sent_toggle as its last nibble is taken, and sent_whole tells whether that FCS was good.
module mii_tx (
  input  logic        tx_clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        core_request,
  input  logic        head_valid,
  input  logic [10:0] head_entry,
  input  logic        next_valid,
  input  logic        next_eof,
  input  logic        next_tag,
  input  logic        start,
  output logic        head_read,
  output logic [3:0]  txd,
  output logic        tx_en,
  output logic [7:0]  underrun_gray,
  output logic        busy,
  output logic        sent_toggle,
  output logic        sent_whole
);

  localparam logic [4:0] GAP_CYCLES = 5'd24;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    BODY,
    FCS,
    FINISH,
    DISCARD
  } mode_t;

  // CRC-32, register MSB first, data bits taken LSB first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = {next[30:0], 1'b0} ^ ((next[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return next;
  endfunction

  // FCS byte k carries register bits 31-8k down to 24-8k, complemented
  function automatic logic [7:0] fcs_byte(input logic [31:0] crc, input logic [1:0] index);
    logic [7:0] field;
    field = crc[{~index, 3'b000} +: 8];
    for (int i = 0; i < 8; i++) begin
      fcs_byte[i] = !field[7-i];
    end
  endfunction

  // Gray count step
  function automatic logic [7:0] gray_increment(input logic [7:0] gray);
    logic [7:0] count;
    count[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    count = count + 8'd1;
    return count ^ (count >> 1);
  endfunction

  // frame state
  mode_t       mode;
  logic        phase_high;
  logic [3:0]  high_nibble;
  logic [31:0] crc;
  logic [1:0]  fcs_index;
  logic        bad;
  logic        lockstep;
  logic        eof_taken;

  // inter-frame gap
  logic [4:0]  gap_count;
  logic [4:0]  gap_next;
  logic        sof_waiting;

  // next state
  mode_t       mode_next;
  logic [31:0] crc_next;
  logic        bad_next;
  logic        lockstep_next;
  logic        eof_taken_next;
  logic        send;
  logic [7:0]  send_byte;
  logic        underrun;
  logic        last_fcs;
  logic        last_bad;
  logic [7:0]  head_data;
  logic        head_sof;
  logic        head_eof;
  logic        head_tag;
  logic        head_as_received;

  assign head_sof         = head_entry[10];
  assign head_eof         = head_entry[9];
  assign head_tag         = head_entry[8];
  assign head_data        = head_entry[7:0];
  assign head_as_received = head_entry[0];
  assign last_fcs         = fcs_index == 2'd3;

  // We start a frame without waiting out the gap. A source's own frames keep their gap here to
  // within a cycle, and a hold would let a receive clock faster than tx_clk push every later
  // frame back by a little more, beyond the latency bound and the buffer depth.
  always_comb begin
    mode_next      = mode;
    crc_next       = crc;
    bad_next       = bad;
    lockstep_next  = lockstep;
    eof_taken_next = eof_taken;
    head_read      = 1'b0;
    send           = 1'b0;
    send_byte      = head_data;
    underrun       = 1'b0;
    last_bad       = bad;

    if (!phase_high) begin
      case (mode)
        IDLE: begin
          if (head_valid && !head_sof) begin
            head_read = 1'b1;
          end else if (start) begin
            head_read = 1'b1;
            send      = 1'b1;
            crc_next  = 32'hFFFF_FFFF;
            if (head_data == 8'hD5) begin
              mode_next = BODY;
            end else begin
              mode_next = PREAMBLE;
            end
          end
        end

        // An untagged frame learns only at its EOF entry whether it is sent as received, so a
        // missing EOF after the last byte is taken as an underrun like any other empty buffer.
        PREAMBLE,
        BODY: begin
          send           = 1'b1;
          head_read      = head_valid;
          lockstep_next  = 1'b0;
          eof_taken_next = 1'b0;
          if (!head_valid) begin
            underrun  = 1'b1;
            bad_next  = 1'b1;
            mode_next = FCS;
            send_byte = fcs_byte(crc, 2'd0);
          end else if (head_eof && head_as_received) begin
            send      = 1'b0;
            mode_next = IDLE;
          end else if (head_eof) begin
            bad_next       = head_tag;
            eof_taken_next = 1'b1;
            mode_next      = FCS;
            send_byte      = fcs_byte(crc, 2'd0);
          end else if (head_tag) begin
            bad_next      = 1'b0;
            lockstep_next = 1'b1;
            mode_next     = FCS;
            send_byte     = fcs_byte(crc, 2'd0);
          end else if (mode == PREAMBLE && head_data == 8'hD5) begin
            mode_next = BODY;
          end else if (mode == BODY) begin
            crc_next = crc_byte(crc, head_data);
          end
        end

        // FCS bytes 1 to 3 consume the entries they replace while in step with the thread. The
        // last byte must know the EOF entry's bad flag as its low nibble leaves, so we look one
        // entry ahead there, and an EOF entry that has not arrived counts as an underrun.
        FCS: begin
          send = 1'b1;
          if (lockstep) begin
            head_read = head_valid;
            if (!head_valid) begin
              underrun      = 1'b1;
              last_bad      = 1'b1;
              lockstep_next = 1'b0;
            end else if (head_eof) begin
              last_bad       = bad || head_tag;
              eof_taken_next = 1'b1;
              lockstep_next  = 1'b0;
            end else if (last_fcs) begin
              underrun = !next_valid;
              last_bad = bad || !next_eof || next_tag;
            end
          end
          bad_next  = last_bad;
          send_byte = fcs_byte(crc, fcs_index) ^ {8{last_fcs && last_bad}};
          if (last_fcs) begin
            mode_next = FINISH;
          end
        end

        FINISH: begin
          if (eof_taken) begin
            mode_next = IDLE;
          end else begin
            mode_next = DISCARD;
          end
        end

        DISCARD: begin
          if (head_valid && head_sof) begin
            mode_next = IDLE;
          end else if (head_valid) begin
            head_read = 1'b1;
            if (head_eof) begin
              mode_next = IDLE;
            end
          end
        end

        default: begin
          mode_next = IDLE;
        end
      endcase
    end
  end

  // Busy runs from the frame's first nibble to the end of the 24-cycle gap after TX_EN falls. We
  // raise it already while an SOF entry waits at the head, so that clk_core sees it before the
  // read pointer passes that entry.
  assign gap_next    = tx_en ? GAP_CYCLES : gap_count - {4'd0, gap_count != 5'd0};
  assign sof_waiting = mode == IDLE && head_valid && head_sof;

  // state and output register
  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= IDLE;
      phase_high    <= 1'b0;
      high_nibble   <= 4'h0;
      crc           <= 32'hFFFF_FFFF;
      fcs_index     <= 2'd0;
      bad           <= 1'b0;
      lockstep      <= 1'b0;
      eof_taken     <= 1'b0;
      txd           <= 4'h0;
      tx_en         <= 1'b0;
      underrun_gray <= 8'h00;
      gap_count     <= 5'd0;
      busy          <= 1'b0;
    end else if (clear) begin
      mode          <= IDLE;
      phase_high    <= 1'b0;
      high_nibble   <= 4'h0;
      crc           <= 32'hFFFF_FFFF;
      fcs_index     <= 2'd0;
      bad           <= 1'b0;
      lockstep      <= 1'b0;
      eof_taken     <= 1'b0;
      txd           <= 4'h0;
      tx_en         <= 1'b0;
      underrun_gray <= 8'h00;
      gap_count     <= 5'd0;
      busy          <= 1'b0;
    end else begin
      mode      <= mode_next;
      gap_count <= gap_next;
      busy      <= phase_high || send || gap_next != 5'd0 || sof_waiting;
      crc       <= crc_next;
      bad       <= bad_next;
      lockstep  <= lockstep_next;
      eof_taken <= eof_taken_next;

      if (phase_high) begin
        txd        <= high_nibble;
        tx_en      <= 1'b1;
        phase_high <= 1'b0;
      end else if (send) begin
        txd         <= send_byte[3:0];
        tx_en       <= 1'b1;
        high_nibble <= send_byte[7:4];
        phase_high  <= 1'b1;
      end else begin
        txd   <= 4'h0;
        tx_en <= 1'b0;
      end

      if (mode != FCS) begin
        fcs_index <= 2'd1;
      end else if (send) begin
        fcs_index <= fcs_index + 2'd1;
      end

      if (underrun) begin
        underrun_gray <= gray_increment(underrun_gray);
      end
    end
  end

  // Frame sent. The edge that ends FINISH is the one at which the last nibble is taken from
  // TXD, and sent_whole is set two cycles before it. Neither flop has a tx reset, so that a
  // frame that has left still counts when rst_tx_n comes before clk_core has seen the toggle.
  // The core side's reset request clears them.
  always_ff @(posedge tx_clk) begin
    if (core_request) begin
      sent_toggle <= 1'b0;
      sent_whole  <= 1'b0;
    end else if (!clear && !phase_high) begin
      if (mode == FCS && last_fcs) begin
        sent_whole <= !last_bad;
      end
      if (mode == FINISH) begin
        sent_toggle <= !sent_toggle;
      end
    end
  end

endmodule
