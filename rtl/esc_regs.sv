// Core register file on the register bus. It holds identity, station address, DL and AL control
// and status, event masks and requests, error counters and PHY link, and answers the four thread
// byte ports and the host word port. Read data of the other register-bus units is ORed in here,
// and each thread gets its byte one cycle after its request, from registers.
module esc_regs #(
  parameter int WINDOWS = 8
) (
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [3:0]                   treg_en,
  input  logic [3:0]                   treg_we,
  input  logic [3:0]                   treg_re,
  input  logic [3:0][11:0]             treg_addr,
  input  logic [3:0][7:0]              treg_wdata,
  output logic [3:0][7:0]              treg_rdata,

  input  logic                         hreg_en,
  input  logic                         hreg_we,
  input  logic [11:2]                  hreg_addr,
  input  logic [3:0]                   hreg_be,
  input  logic [31:0]                  hreg_wdata,
  output logic [31:0]                  hreg_rdata,

  input  logic [WINDOWS-1:0][3:0][7:0] window_treg_rdata,
  input  logic [WINDOWS-1:0][31:0]     window_hreg_rdata,
  input  logic [3:0][7:0]              mailbox_treg_rdata,
  input  logic [31:0]                  mailbox_hreg_rdata,
  input  logic [3:0][7:0]              dc_treg_rdata,
  input  logic [3:0]                   dc_copy_hit,
  input  logic [3:0][7:0]              dc_copy_data,

  input  logic                         write_mbx_full,
  input  logic                         read_mbx_full,
  input  logic [31:0]                  al_event_request,
  input  logic [3:0]                   rx_eof_valid,
  input  logic [3:0][3:0]              rx_eof_kinds,
  input  logic [3:0][7:0]              underrun_count,

  output logic [15:0]                  station_address,
  output logic [3:0]                   process_enable,
  output logic [3:0][1:0]              loop_control,
  output logic [3:0]                   phy_link,
  output logic [15:0]                  ecat_event_irq,
  output logic [31:0]                  al_event_mask,
  output logic                         al_control_event
);

  // Writable bytes, listed from the highest index: PHY link, AL event mask, ECAT event mask,
  // AL status code and status, AL control, DL control, station alias and address
  localparam int BYTES = 19;

  localparam logic [12*BYTES-1:0] BYTE_ADDRESS = {
    12'hF00,
    12'h207, 12'h206, 12'h205, 12'h204,
    12'h201, 12'h200,
    12'h135, 12'h134, 12'h131, 12'h130,
    12'h121, 12'h120,
    12'h101, 12'h100,
    12'h013, 12'h012, 12'h011, 12'h010
  };

  localparam logic [8*BYTES-1:0] BYTE_BITS = {
    8'h0F,
    8'hFF, 8'hFF, 8'hFF, 8'hFF,
    8'hFF, 8'hFF,
    8'hFF, 8'hFF, 8'hFF, 8'hFF,
    8'hFF, 8'hFF,
    8'hFF, 8'h0F,
    8'hFF, 8'hFF, 8'hFF, 8'hFF
  };

  localparam logic [8*BYTES-1:0] BYTE_RESET = {
    8'h00,
    8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h01,
    8'h00, 8'h00,
    8'h00, 8'h01,
    8'h00, 8'h00, 8'h00, 8'h00
  };

  localparam logic [BYTES-1:0] ECAT_WRITE = 19'b000_0011_0000_1111_1111;

  localparam logic [BYTES-1:0] PDI_WRITE = 19'b111_1100_1111_0011_1111;

  logic [BYTES-1:0][7:0] byte_q;
  logic [3:0][1:0][7:0]  error_count_q;
  logic                  al_status_event_q;
  logic [3:0]            port_open;
  logic                  host_write;
  logic                  host_read;
  logic [3:0]            thread_write;
  logic [3:0]            thread_read;

  assign host_write = hreg_en & hreg_we;
  assign host_read = hreg_en & ~hreg_we;
  assign thread_write = treg_en & treg_we;
  assign thread_read = treg_en & treg_re;

  // Register bytes. Of two threads writing one byte in a cycle the lower one wins, and the MCU
  // is applied after both.
  for (genvar i = 0; i < BYTES; i++) begin : register_byte
    localparam logic [11:0] ADDRESS = BYTE_ADDRESS[12*i +: 12];

    logic [3:0] thread_hits;
    logic       thread_hit;
    logic [7:0] thread_data;
    logic       host_hit;
    logic [7:0] next;
    logic [7:0] value;
    logic       byte_clock;

    for (genvar t = 0; t < 4; t++) begin : thread
      assign thread_hits[t] = ECAT_WRITE[i] && thread_write[t] && treg_addr[t] == ADDRESS;
    end

    assign thread_hit = |thread_hits;
    assign thread_data = thread_hits[0] ? treg_wdata[0]
                       : thread_hits[1] ? treg_wdata[1]
                       : thread_hits[2] ? treg_wdata[2]
                       : treg_wdata[3];

    assign host_hit = PDI_WRITE[i] && host_write && hreg_addr == ADDRESS[11:2] && hreg_be[ADDRESS[1:0]];
    assign next = (host_hit ? hreg_wdata[8*ADDRESS[1:0] +: 8] : thread_data) & BYTE_BITS[8*i +: 8];

    clock_gate byte_gate (
      .clk       (clk_core),
      .enable    (thread_hit | host_hit),
      .test_mode (test_mode),
      .gated_clk (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge rst_n)
      if (!rst_n)
        value <= BYTE_RESET[8*i +: 8];
      else
        value <= next;

    assign byte_q[i] = value;
  end

  // Configuration outputs
  assign station_address = {byte_q[1], byte_q[0]};
  assign process_enable = byte_q[4][3:0];
  assign loop_control = byte_q[5];
  assign phy_link = byte_q[18][3:0];
  assign al_event_mask = {byte_q[17], byte_q[16], byte_q[15], byte_q[14]};
  assign ecat_event_irq = {12'h000, al_status_event_q, 3'b000} & {byte_q[13], byte_q[12]};

  // Loop state for DL status: a port is open when its loop field says open, or auto with link
  for (genvar n = 0; n < 4; n++) begin : port_state
    assign port_open[n] = loop_control[n] == 2'b10 || (!loop_control[n][1] && phy_link[n]);
  end

  // AL control event: set by a datagram write of AL control, cleared by an MCU read of it.
  // A set in the cycle of the clear wins, so no write is lost.
  logic [3:0] al_control_written;
  logic       al_control_read;
  logic [3:0] al_status_read;

  for (genvar t = 0; t < 4; t++) begin : thread_event
    assign al_control_written[t] = thread_write[t] && treg_addr[t][11:1] == 11'h090;
  end

  assign al_control_read = host_read && hreg_addr == 10'h048 && (hreg_be[0] || hreg_be[1]);

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      al_control_event <= 1'b0;
    else
      al_control_event <= |al_control_written | (al_control_event & ~al_control_read);

  // AL status changed event: set by an MCU write of AL status, cleared by a datagram's read of
  // the first AL status byte it reads. A thread's read of 0x0130 takes a copy of 0x0131, which
  // its next register read returns when that is of 0x0131, so a two-byte read returns one value
  // and an MCU write after its first byte sets the event again. The copy takes the place of the
  // registered read byte, off the address-to-data paths.
  logic            al_status_written;
  logic [3:0]      status_copy_hit_q;
  logic [3:0][7:0] status_copy;

  assign al_status_written = host_write && hreg_addr == 10'h04C && (hreg_be[0] || hreg_be[1]);

  for (genvar t = 0; t < 4; t++) begin : status_copy_port
    logic       low_read;
    logic       high_read;
    logic       valid;
    logic [7:0] copy;

    assign low_read = thread_read[t] && treg_addr[t] == 12'h130;
    assign high_read = thread_read[t] && treg_addr[t] == 12'h131;
    assign status_copy[t] = copy;
    assign al_status_read[t] = low_read | (high_read & ~valid);

    always_ff @(posedge clk_core or negedge rst_n)
      if (!rst_n) begin
        valid <= 1'b0;
        status_copy_hit_q[t] <= 1'b0;
      end else begin
        if (thread_read[t])
          valid <= low_read;
        status_copy_hit_q[t] <= high_read & valid;
      end

    always_ff @(posedge clk_core)
      if (low_read)
        copy <= byte_q[9];
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      al_status_event_q <= 1'b0;
    else
      al_status_event_q <= al_status_written | (al_status_event_q & ~|al_status_read);

  // RX error counters: frame errors (CRC, over-long, alignment) and RX_ER, saturating. An MCU
  // write of either byte of a port's counter clears both of its bytes, and wins over a count in
  // the same cycle.
  for (genvar n = 0; n < 4; n++) begin : error_port
    logic [1:0] error_event;
    logic       error_clear;

    assign error_clear = host_write && hreg_addr[11:2] == 10'h0C0 + 10'(n / 2) && |hreg_be[2 * (n % 2) +: 2];

    assign error_event[0] = rx_eof_valid[n] & (rx_eof_kinds[n][0] | rx_eof_kinds[n][2] | rx_eof_kinds[n][3]);
    assign error_event[1] = rx_eof_valid[n] & rx_eof_kinds[n][1];

    for (genvar k = 0; k < 2; k++) begin : kind
      logic       count_clock;
      logic       count_enable;
      logic [7:0] value;

      assign count_enable = error_clear | (error_event[k] & ~&value);

      clock_gate count_gate (
        .clk       (clk_core),
        .enable    (count_enable),
        .test_mode (test_mode),
        .gated_clk (count_clock)
      );

      always_ff @(posedge count_clock or negedge rst_n)
        if (!rst_n)
          value <= '0;
        else if (error_clear)
          value <= '0;
        else
          value <= value + 8'd1;

      assign error_count_q[n][k] = value;
    end
  end

  // Read image of this unit. Its state comes in as arguments, so every caller is sensitive to it.
  logic [10:0] flags;

  assign flags = {read_mbx_full, write_mbx_full, al_status_event_q, port_open, phy_link};

  function automatic logic [7:0] read_byte(
    input logic [11:0]            address,
    input logic [BYTES-1:0][7:0]  bytes,
    input logic [3:0][1:0][7:0]   errors,
    input logic [3:0][7:0]        underruns,
    input logic [31:0]            events,
    input logic [10:0]            state
  );
    logic [7:0] data;
    data = '0;
    for (int i = 0; i < BYTES; i++)
      if (address == BYTE_ADDRESS[12*i +: 12])
        data = bytes[i];
    case (address)
      12'h000: data = 8'hE5;
      12'h001: data = 8'h01;
      12'h004: data = 8'(WINDOWS);
      12'h006: data = 8'h08;
      12'h007: data = 8'h0F;
      12'h110: data = state[7:0];
      12'h210: data = {4'h0, state[8], 3'b000};
      12'h220: data = events[7:0];
      12'h221: data = events[15:8];
      12'h222: data = events[23:16];
      12'h223: data = events[31:24];
      12'h300: data = errors[0][0];
      12'h301: data = errors[0][1];
      12'h302: data = errors[1][0];
      12'h303: data = errors[1][1];
      12'h304: data = errors[2][0];
      12'h305: data = errors[2][1];
      12'h306: data = errors[3][0];
      12'h307: data = errors[3][1];
      12'h310: data = underruns[0];
      12'h311: data = underruns[1];
      12'h312: data = underruns[2];
      12'h313: data = underruns[3];
      12'h801: data = 8'h30;
      12'h803: data = 8'h04;
      12'h804: data = 8'h26;
      12'h805: data = {4'h0, state[9], 3'b000};
      12'h809: data = 8'h34;
      12'h80B: data = 8'h04;
      12'h80C: data = 8'h22;
      12'h80D: data = {4'h0, state[10], 3'b000};
      default: ;
    endcase
    return data;
  endfunction

  // Read data of the mapping windows
  logic [WINDOWS:0][3:0][7:0] window_thread_data;
  logic [WINDOWS:0][31:0]     window_host_data;

  assign window_thread_data[0] = '0;
  assign window_host_data[0] = '0;

  for (genvar w = 0; w < WINDOWS; w++) begin : window_data
    assign window_thread_data[w+1] = window_thread_data[w] | window_treg_rdata[w];
    assign window_host_data[w+1] = window_host_data[w] | window_hreg_rdata[w];
  end

  // Thread read data, registered in two parts and ORed after the registers
  // The DC unit's byte comes from its read multiplexers at the east end of the band and was the
  // one path class that missed setup at sign-off (thread treg_addr through the DC unit to the
  // register file, -0.993 ns at ss in run 022). It is registered as it arrives, and the other
  // units' bytes are ORed and registered beside it; the OR of the two registers lies on the path
  // to the thread's stage 6, which had 6.9 ns to spare at ss (run 024). Each thread still gets
  // the OR of all units one cycle after its request, or its copy byte of AL status or a stamp.
  logic [3:0][7:0] treg_rdata_dc_q;
  logic [3:0][7:0] treg_rdata_units_q;

  for (genvar t = 0; t < 4; t++) begin : thread_port
    logic [7:0] collected;

    assign collected = read_byte(treg_addr[t], byte_q, error_count_q, underrun_count,
                                 al_event_request, flags)
                     | window_thread_data[WINDOWS][t] | mailbox_treg_rdata[t];

    always_ff @(posedge clk_core or negedge rst_n)
      if (!rst_n) begin
        treg_rdata_units_q[t] <= '0;
        treg_rdata_dc_q[t] <= '0;
      end else begin
        treg_rdata_units_q[t] <= collected;
        treg_rdata_dc_q[t] <= dc_treg_rdata[t];
      end

    assign treg_rdata[t] = dc_copy_hit[t] ? dc_copy_data[t]
                         : status_copy_hit_q[t] ? status_copy[t]
                         : treg_rdata_units_q[t] | treg_rdata_dc_q[t];
  end

  // Host read data, ORed over the units but the DC unit; host_port adds its word and registers it
  logic [31:0] own_host_data;

  for (genvar lane = 0; lane < 4; lane++) begin : host_lane
    assign own_host_data[8*lane +: 8] = read_byte({hreg_addr, 2'(lane)}, byte_q, error_count_q, underrun_count,
                                                    al_event_request, flags);
  end

  assign hreg_rdata = own_host_data | window_host_data[WINDOWS] | mailbox_hreg_rdata;

endmodule
