// MII receive MAC of one port.
// We register the pins, pair nibbles low first into bytes and align the byte boundary on the SFD
// nibble, writing 0xD5 on the edge that sees it. Every byte from RX_DV rise is written to the
// receive buffer with the SOF flag on the first, and a closing EOF entry carries the error kinds
// (bit 0 CRC, bit 1 RX_ER, bit 2 over-long, bit 3 alignment or no SFD).
module mii_rx (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [3:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,
  output logic        entry_write,
  output logic [10:0] entry
);

  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
  localparam logic [10:0] FRAME_LIMIT = 11'd1530;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    BODY,
    DISCARD
  } state_t;

  // CRC-32, register MSB first, data bits taken LSB first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = {next[30:0], 1'b0} ^ ((next[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return next;
  endfunction

  // input register
  logic [3:0] rxd_q;
  logic       dv_q;
  logic       er_q;

  // RX_DV is taken as high in reset, so that the MAC leaves DISCARD only once it has seen the pin low
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q <= 4'h0;
      dv_q  <= 1'b1;
      er_q  <= 1'b0;
    end else begin
      rxd_q <= rxd;
      dv_q  <= rx_dv;
      er_q  <= rx_er;
    end
  end

  // frame state
  state_t      state;
  logic [3:0]  low_nibble;
  logic        have_low;
  logic        first;
  logic        er_seen;
  logic [10:0] byte_count;
  logic [31:0] crc;

  // nibble decode
  logic       in_preamble;
  logic       sfd;
  logic       pair;
  logic       frame_end;
  logic       cut;
  logic [7:0] pair_byte;

  assign in_preamble = dv_q && (state == IDLE || state == PREAMBLE);
  assign sfd         = in_preamble && rxd_q == 4'hD;
  assign pair        = dv_q && have_low && (state == PREAMBLE || state == BODY);
  assign frame_end   = !dv_q && (state == PREAMBLE || state == BODY);
  assign cut         = pair && byte_count == FRAME_LIMIT;
  assign pair_byte   = {rxd_q, low_nibble};

  // error kinds
  logic [3:0] end_kinds;
  logic [3:0] cut_kinds;

  assign end_kinds[0] = state == BODY && crc != CRC_RESIDUE;
  assign end_kinds[1] = er_seen;
  assign end_kinds[2] = 1'b0;
  assign end_kinds[3] = state == PREAMBLE || have_low;
  assign cut_kinds[0] = 1'b0;
  assign cut_kinds[1] = er_seen || er_q;
  assign cut_kinds[2] = 1'b1;
  assign cut_kinds[3] = state == PREAMBLE;

  // buffer entry, written on the edge that samples the completing nibble
  always_comb begin
    entry_write = 1'b0;
    entry       = {first, 2'b00, pair_byte};
    if (sfd) begin
      entry_write = 1'b1;
      entry       = {first, 2'b00, 8'hD5};
    end else if (cut) begin
      entry_write = 1'b1;
      entry       = {3'b011, 4'h0, cut_kinds};
    end else if (pair) begin
      entry_write = 1'b1;
    end else if (frame_end) begin
      entry_write = 1'b1;
      entry       = {2'b01, |end_kinds, 4'h0, end_kinds};
    end
  end

  // We leave reset in DISCARD and stay there until RX_DV has been seen low, so a frame that is
  // already running when the reset ends is dropped whole.
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= DISCARD;
      low_nibble <= 4'h0;
      have_low   <= 1'b0;
      first      <= 1'b1;
      er_seen    <= 1'b0;
      byte_count <= 11'd0;
      crc        <= 32'hFFFF_FFFF;
    end else begin
      case (state)
        IDLE: begin
          if (dv_q) begin
            state   <= PREAMBLE;
            er_seen <= er_q;
          end
        end
        PREAMBLE,
        BODY: begin
          er_seen <= er_seen || er_q;
          if (cut) begin
            state <= DISCARD;
          end else if (frame_end) begin
            state <= IDLE;
          end
        end
        DISCARD: begin
          if (!dv_q) begin
            state <= IDLE;
          end
        end
      endcase

      if (sfd) begin
        state <= BODY;
      end

      if (sfd || cut || frame_end || state == DISCARD) begin
        have_low <= 1'b0;
      end else if (in_preamble || (dv_q && state == BODY)) begin
        have_low <= !have_low;
      end

      if (!have_low) begin
        low_nibble <= rxd_q;
      end

      if (sfd || pair) begin
        first <= 1'b0;
      end else if (state == IDLE || frame_end) begin
        first <= 1'b1;
      end

      // the count also runs in the preamble, so that a carrier without SFD is cut as well
      if (sfd || state == IDLE) begin
        byte_count <= 11'd0;
      end else if (pair) begin
        byte_count <= byte_count + 11'd1;
      end

      if (sfd) begin
        crc <= 32'hFFFF_FFFF;
      end else if (pair && state == BODY) begin
        crc <= crc_byte(crc, pair_byte);
      end
    end
  end

endmodule
