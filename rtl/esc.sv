// Frame-processing core of a four-port EtherCAT slave controller.
// Each MII port feeds its own datagram thread through a receive elastic buffer; the thread
// processes the frame on the fly against process memory, mailboxes and registers, and writes it
// into the transmit buffer of the next open port. The MCU reaches the same memories and registers
// through the register port, and the DC unit keeps system time, latch stamps and SYNC.
module esc #(
  parameter int WINDOWS = 6
) (
  input  logic         clk_core,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         tx_clk,

  input  logic         rst_core_n,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic         rst_tx_n,

  input  logic [3:0]   mii0_rxd,
  input  logic         mii0_rx_dv,
  input  logic         mii0_rx_er,
  input  logic [3:0]   mii1_rxd,
  input  logic         mii1_rx_dv,
  input  logic         mii1_rx_er,
  input  logic [3:0]   mii2_rxd,
  input  logic         mii2_rx_dv,
  input  logic         mii2_rx_er,
  input  logic [3:0]   mii3_rxd,
  input  logic         mii3_rx_dv,
  input  logic         mii3_rx_er,

  output logic [3:0]   mii0_txd,
  output logic         mii0_tx_en,
  output logic [3:0]   mii1_txd,
  output logic         mii1_tx_en,
  output logic [3:0]   mii2_txd,
  output logic         mii2_tx_en,
  output logic [3:0]   mii3_txd,
  output logic         mii3_tx_en,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:2]  reg_addr,
  input  logic [3:0]   reg_be,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [1:0]   latch_in,
  output logic [1:0]   sync_out,
  output logic         irq,

  input  logic [139:0] flash_in,
  output logic [139:0] flash_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // Port bundles
  logic [3:0]      rx_clk;
  logic [3:0]      rx_pin_reset_n;
  logic [3:0][3:0] rxd;
  logic [3:0]      rx_dv;
  logic [3:0]      rx_er;
  logic [3:0][3:0] txd;
  logic [3:0]      tx_en;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_pin_reset_n = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};
  assign rxd = {mii3_rxd, mii2_rxd, mii1_rxd, mii0_rxd};
  assign rx_dv = {mii3_rx_dv, mii2_rx_dv, mii1_rx_dv, mii0_rx_dv};
  assign rx_er = {mii3_rx_er, mii2_rx_er, mii1_rx_er, mii0_rx_er};

  assign mii0_txd = txd[0];
  assign mii1_txd = txd[1];
  assign mii2_txd = txd[2];
  assign mii3_txd = txd[3];
  assign mii0_tx_en = tx_en[0];
  assign mii1_tx_en = tx_en[1];
  assign mii2_tx_en = tx_en[2];
  assign mii3_tx_en = tx_en[3];

  // Scan chains are stitched by the flow; the RTL holds their ports
  assign scan_out = '0;

  // Domain resets
  logic       core_reset_n;
  logic [3:0] rx_reset_n;
  logic       tx_reset_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_reset_n)
  );

  for (genvar p = 0; p < 4; p++) begin : rx_reset
    reset_sync u_reset (
      .clk       (rx_clk[p]),
      .rst_in_n  (rx_pin_reset_n[p]),
      .test_mode (test_mode),
      .rst_out_n (rx_reset_n[p])
    );
  end

  // Shared core-side signals
  logic [63:0]      system_time;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_sof;
  logic [3:0]       rx_eof;
  logic [3:0]       rx_err;
  logic [3:0][7:0]  rx_data;
  logic [3:0][63:0] rx_time;
  logic [3:0]       rx_in_reset;
  logic [3:0]       tx_wr;
  logic [3:0][10:0] tx_entry;
  logic [3:0]       tx_in_reset;
  logic [3:0]       tx_busy;
  logic [3:0][7:0]  underrun_count;
  logic [3:0]       tx_sent;
  logic [3:0]       tx_sent_whole;

  // Receive path
  for (genvar p = 0; p < 4; p++) begin : receive
    logic        entry_write;
    logic [10:0] entry;

    mii_rx u_mac (
      .rx_clk      (rx_clk[p]),
      .rst_n       (rx_reset_n[p]),
      .rxd         (rxd[p]),
      .rx_dv       (rx_dv[p]),
      .rx_er       (rx_er[p]),
      .entry_write (entry_write),
      .entry       (entry)
    );

    rx_buffer u_buffer (
      .rx_clk      (rx_clk[p]),
      .rx_rst_n    (rx_reset_n[p]),
      .entry_write (entry_write),
      .entry       (entry),
      .clk_core    (clk_core),
      .rst_n       (core_reset_n),
      .test_mode   (test_mode),
      .system_time (system_time),
      .rx_valid    (rx_valid[p]),
      .rx_sof      (rx_sof[p]),
      .rx_eof      (rx_eof[p]),
      .rx_err      (rx_err[p]),
      .rx_data     (rx_data[p]),
      .rx_time     (rx_time[p]),
      .rx_in_reset (rx_in_reset[p])
    );
  end

  // Transmit path
  for (genvar p = 0; p < 4; p++) begin : transmit
    logic        head_valid;
    logic [10:0] head_entry;
    logic        next_valid;
    logic        next_eof;
    logic        next_tag;
    logic        start;
    logic        head_read;
    logic        tx_clear;
    logic [7:0]  underrun_gray;
    logic        mac_busy;
    logic        core_request;
    logic        sent_toggle;
    logic        sent_whole;
    logic        sent_toggle_core;
    logic        sent_seen;

    tx_buffer u_buffer (
      .clk_core       (clk_core),
      .rst_n          (core_reset_n),
      .tx_wr          (tx_wr[p]),
      .tx_entry       (tx_entry[p]),
      .tx_in_reset    (tx_in_reset[p]),
      .underrun_count (underrun_count[p]),
      .tx_busy        (tx_busy[p]),
      .tx_clk         (tx_clk),
      .tx_rst_n       (tx_reset_n),
      .test_mode      (test_mode),
      .head_valid     (head_valid),
      .head_entry     (head_entry),
      .next_valid     (next_valid),
      .next_eof       (next_eof),
      .next_tag       (next_tag),
      .start          (start),
      .head_read      (head_read),
      .tx_clear       (tx_clear),
      .core_request   (core_request),
      .underrun_gray  (underrun_gray),
      .mac_busy       (mac_busy)
    );

    mii_tx u_mac (
      .tx_clk        (tx_clk),
      .rst_n         (tx_reset_n),
      .clear         (tx_clear),
      .core_request  (core_request),
      .head_valid    (head_valid),
      .head_entry    (head_entry),
      .next_valid    (next_valid),
      .next_eof      (next_eof),
      .next_tag      (next_tag),
      .start         (start),
      .head_read     (head_read),
      .txd           (txd[p]),
      .tx_en         (tx_en[p]),
      .underrun_gray (underrun_gray),
      .busy          (mac_busy),
      .sent_toggle   (sent_toggle),
      .sent_whole    (sent_whole)
    );

    // Frame sent, one cycle for each toggle
    sync_2ff #(
      .WIDTH (2)
    ) u_sent_sync (
      .clk   (clk_core),
      .rst_n (core_reset_n),
      .d     ({sent_whole, sent_toggle}),
      .q     ({tx_sent_whole[p], sent_toggle_core})
    );

    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        sent_seen <= 1'b0;
      end else begin
        sent_seen <= sent_toggle_core;
      end
    end

    assign tx_sent[p] = sent_toggle_core ^ sent_seen;
  end

  // Configuration from the register file
  logic [15:0]     station_address;
  logic [3:0]      process_enable;
  logic [3:0][1:0] loop_control;
  logic [3:0]      phy_link;
  logic [15:0]     ecat_event_irq;
  logic [31:0]     al_event_mask;
  logic            al_control_event;
  logic [31:0]     al_event_request;

  // Register bus
  logic [3:0]                   treg_en;
  logic [3:0]                   treg_we;
  logic [3:0]                   treg_re;
  logic [3:0][11:0]             treg_addr;
  logic [3:0][7:0]              treg_wdata;
  logic [3:0][7:0]              treg_rdata;
  logic                         hreg_en;
  logic                         hreg_we;
  logic [11:2]                  hreg_addr;
  logic [3:0]                   hreg_be;
  logic [31:0]                  hreg_wdata;
  logic [31:0]                  hreg_rdata;
  logic [WINDOWS-1:0][3:0][7:0] window_treg_rdata;
  logic [WINDOWS-1:0][31:0]     window_hreg_rdata;
  logic [1:0][3:0][7:0]         mailbox_treg_rdata;
  logic [1:0][31:0]             mailbox_hreg_rdata;
  logic [3:0][7:0]              dc_treg_rdata;
  logic [3:0]                   dc_copy_hit;
  logic [3:0][7:0]              dc_copy_data;
  logic [31:0]                  dc_hreg_rdata;

  // Threads
  logic [3:0]                   route_req;
  logic [3:0]                   route_release;
  logic [3:0][1:0]              route_port;
  logic [3:0]                   route_ok;
  logic [3:0]                   route_pass_port0;
  logic [3:0]                   thread_tx_wr;
  logic [3:0][10:0]             thread_tx_entry;
  logic [3:0][31:0]             logical_address;
  logic [3:0][WINDOWS-1:0]      window_read_hit;
  logic [3:0][WINDOWS-1:0]      window_write_hit;
  logic [3:0][WINDOWS-1:0][15:0] window_physical;
  logic [3:0]                   mem_read;
  logic [3:0][4:0]              mem_read_target;
  logic [3:0][11:0]             mem_read_address;
  logic [3:0]                   mem_grant;
  logic [3:0][31:0]             mem_rdata;
  logic [3:0]                   mem_write;
  logic [3:0][4:0]              mem_write_target;
  logic [3:0][13:0]             mem_write_address;
  logic [3:0][7:0]              mem_write_data;
  logic [3:0]                   mem_flush;
  logic [3:0]                   mailbox_read_access;
  logic [3:0]                   mailbox_read_first;
  logic [3:0]                   mailbox_read_last;
  logic [3:0]                   mailbox_read_deny;
  logic [3:0]                   mailbox_write_access;
  logic [3:0]                   mailbox_write_first;
  logic [3:0]                   mailbox_write_last;
  logic [3:0]                   mailbox_write_deny;
  logic [3:0]                   frame_end;
  logic [3:0]                   frame_good;

  for (genvar t = 0; t < 4; t++) begin : thread
    dg_thread #(
      .WINDOWS (WINDOWS)
    ) u_thread (
      .clk_core             (clk_core),
      .rst_n                (core_reset_n),
      .test_mode            (test_mode),
      .process_enable       (process_enable[t]),
      .station_address      (station_address),
      .ecat_event           (ecat_event_irq),
      .rx_valid             (rx_valid[t]),
      .rx_sof               (rx_sof[t]),
      .rx_eof               (rx_eof[t]),
      .rx_err               (rx_err[t]),
      .rx_data              (rx_data[t]),
      .rx_time              (rx_time[t]),
      .rx_in_reset          (rx_in_reset[t]),
      .tx_in_reset          (tx_in_reset),
      .underrun_count       (underrun_count),
      .route_req            (route_req[t]),
      .route_release        (route_release[t]),
      .route_port           (route_port[t]),
      .route_ok             (route_ok[t]),
      .route_pass_port0     (route_pass_port0[t]),
      .tx_wr                (thread_tx_wr[t]),
      .tx_entry             (thread_tx_entry[t]),
      .logical_address      (logical_address[t]),
      .window_read_hit      (window_read_hit[t]),
      .window_write_hit     (window_write_hit[t]),
      .window_physical      (window_physical[t]),
      .treg_en              (treg_en[t]),
      .treg_we              (treg_we[t]),
      .treg_re              (treg_re[t]),
      .treg_addr            (treg_addr[t]),
      .treg_wdata           (treg_wdata[t]),
      .treg_rdata           (treg_rdata[t]),
      .mem_read             (mem_read[t]),
      .mem_read_target      (mem_read_target[t]),
      .mem_read_address     (mem_read_address[t]),
      .mem_grant            (mem_grant[t]),
      .mem_rdata            (mem_rdata[t]),
      .mem_write            (mem_write[t]),
      .mem_write_target     (mem_write_target[t]),
      .mem_write_address    (mem_write_address[t]),
      .mem_write_data       (mem_write_data[t]),
      .mem_flush            (mem_flush[t]),
      .mailbox_read_access  (mailbox_read_access[t]),
      .mailbox_read_first   (mailbox_read_first[t]),
      .mailbox_read_last    (mailbox_read_last[t]),
      .mailbox_read_deny    (mailbox_read_deny[t]),
      .mailbox_write_access (mailbox_write_access[t]),
      .mailbox_write_first  (mailbox_write_first[t]),
      .mailbox_write_last   (mailbox_write_last[t]),
      .mailbox_write_deny   (mailbox_write_deny[t]),
      .frame_end            (frame_end[t]),
      .frame_good           (frame_good[t])
    );
  end

  // Mapping windows, one compare for each thread
  logic [WINDOWS-1:0][3:0]       window_read_hits;
  logic [WINDOWS-1:0][3:0]       window_write_hits;
  logic [WINDOWS-1:0][3:0][15:0] window_physicals;

  for (genvar w = 0; w < WINDOWS; w++) begin : window
    map_window u_window (
      .clk_core        (clk_core),
      .rst_n           (core_reset_n),
      .index           (4'(w)),
      .treg_en         (treg_en),
      .treg_we         (treg_we),
      .treg_addr       (treg_addr),
      .treg_wdata      (treg_wdata),
      .treg_rdata      (window_treg_rdata[w]),
      .hreg_addr       (hreg_addr),
      .hreg_rdata      (window_hreg_rdata[w]),
      .logical_address (logical_address),
      .read_hit        (window_read_hits[w]),
      .write_hit       (window_write_hits[w]),
      .physical        (window_physicals[w])
    );

    for (genvar t = 0; t < 4; t++) begin : to_thread
      assign window_read_hit[t][w] = window_read_hits[w][t];
      assign window_write_hit[t][w] = window_write_hits[w][t];
      assign window_physical[t][w] = window_physicals[w][t];
    end
  end

  // Mailboxes
  logic [1:0]      mailbox_full;
  logic [1:0]      host_last;
  logic            any_tx_reset;
  logic [3:0][1:0] frame_port;

  assign any_tx_reset = |tx_in_reset;

  // Transmit port of each thread's frame, as the thread takes it at the frame's start
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_port <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (route_ok[t]) begin
          frame_port[t] <= route_port[t];
        end
      end
    end
  end

  mailbox #(
    .READ_MAILBOX (1'b0)
  ) u_write_mailbox (
    .clk_core      (clk_core),
    .rst_n         (core_reset_n),
    .thread_access (mailbox_write_access),
    .thread_first  (mailbox_write_first),
    .thread_last   (mailbox_write_last),
    .thread_deny   (mailbox_write_deny),
    .frame_end     (frame_end),
    .frame_good    (frame_good),
    .frame_port    (frame_port),
    .tx_sent       (tx_sent),
    .tx_sent_whole (tx_sent_whole),
    .tx_reset      (any_tx_reset),
    .host_last     (host_last[0]),
    .full          (mailbox_full[0]),
    .treg_addr     (treg_addr),
    .treg_rdata    (mailbox_treg_rdata[0]),
    .hreg_addr     (hreg_addr),
    .hreg_rdata    (mailbox_hreg_rdata[0])
  );

  mailbox #(
    .READ_MAILBOX (1'b1)
  ) u_read_mailbox (
    .clk_core      (clk_core),
    .rst_n         (core_reset_n),
    .thread_access (mailbox_read_access),
    .thread_first  (mailbox_read_first),
    .thread_last   (mailbox_read_last),
    .thread_deny   (mailbox_read_deny),
    .frame_end     (frame_end),
    .frame_good    (frame_good),
    .frame_port    (frame_port),
    .tx_sent       (tx_sent),
    .tx_sent_whole (tx_sent_whole),
    .tx_reset      (any_tx_reset),
    .host_last     (host_last[1]),
    .full          (mailbox_full[1]),
    .treg_addr     (treg_addr),
    .treg_rdata    (mailbox_treg_rdata[1]),
    .hreg_addr     (hreg_addr),
    .hreg_rdata    (mailbox_hreg_rdata[1])
  );

  // Loop control and transmit port claims
  port_route u_route (
    .clk_core         (clk_core),
    .rst_n            (core_reset_n),
    .loop_control     (loop_control),
    .link             (phy_link),
    .port_open        (),
    .route_req        (route_req),
    .route_release    (route_release),
    .tx_busy          (tx_busy),
    .route_port       (route_port),
    .route_ok         (route_ok),
    .route_pass_port0 (route_pass_port0),
    .thread_tx_wr     (thread_tx_wr),
    .thread_tx_entry  (thread_tx_entry),
    .tx_wr            (tx_wr),
    .tx_entry         (tx_entry)
  );

  // Memories and their arbiter
  logic             hmem_req;
  logic             hmem_we;
  logic [2:0]       hmem_target;
  logic [13:2]      hmem_addr;
  logic [3:0]       hmem_be;
  logic [31:0]      hmem_wdata;
  logic             hmem_done;
  logic [31:0]      hmem_rdata;

  logic [3:0]       bank_enable0;
  logic [3:0]       bank_write0;
  logic [3:0][3:0]  bank_mask0;
  logic [3:0][8:0]  bank_address0;
  logic [3:0][31:0] bank_wdata0;
  logic [3:0][31:0] bank_rdata0;
  logic [3:0]       bank_enable1;
  logic [3:0][8:0]  bank_address1;
  logic [3:0][31:0] bank_rdata1;

  logic             write_mailbox_enable0;
  logic             write_mailbox_write0;
  logic [3:0]       write_mailbox_mask0;
  logic [7:0]       write_mailbox_address0;
  logic [31:0]      write_mailbox_wdata0;
  logic [31:0]      write_mailbox_rdata0;
  logic             read_mailbox_enable0;
  logic             read_mailbox_write0;
  logic [3:0]       read_mailbox_mask0;
  logic [7:0]       read_mailbox_address0;
  logic [31:0]      read_mailbox_wdata0;
  logic             read_mailbox_enable1;
  logic [7:0]       read_mailbox_address1;
  logic [31:0]      read_mailbox_rdata1;

  mem_arbiter u_arbiter (
    .clk_core               (clk_core),
    .rst_n                  (core_reset_n),
    .read_request           (mem_read),
    .read_target            (mem_read_target),
    .read_address           (mem_read_address),
    .read_deny              (mailbox_read_deny),
    .read_grant             (mem_grant),
    .read_data              (mem_rdata),
    .write_request          (mem_write),
    .write_target           (mem_write_target),
    .write_address          (mem_write_address),
    .write_data             (mem_write_data),
    .write_deny             (mailbox_write_deny),
    .flush                  (mem_flush),
    .hmem_req               (hmem_req),
    .hmem_we                (hmem_we),
    .hmem_target            (hmem_target),
    .hmem_addr              (hmem_addr),
    .hmem_be                (hmem_be),
    .hmem_wdata             (hmem_wdata),
    .hmem_done              (hmem_done),
    .hmem_rdata             (hmem_rdata),
    .mailbox_full           (mailbox_full),
    .host_last              (host_last),
    .bank_enable0           (bank_enable0),
    .bank_write0            (bank_write0),
    .bank_mask0             (bank_mask0),
    .bank_address0          (bank_address0),
    .bank_wdata0            (bank_wdata0),
    .bank_rdata0            (bank_rdata0),
    .bank_enable1           (bank_enable1),
    .bank_address1          (bank_address1),
    .bank_rdata1            (bank_rdata1),
    .write_mailbox_enable0  (write_mailbox_enable0),
    .write_mailbox_write0   (write_mailbox_write0),
    .write_mailbox_mask0    (write_mailbox_mask0),
    .write_mailbox_address0 (write_mailbox_address0),
    .write_mailbox_wdata0   (write_mailbox_wdata0),
    .write_mailbox_rdata0   (write_mailbox_rdata0),
    .read_mailbox_enable0   (read_mailbox_enable0),
    .read_mailbox_write0    (read_mailbox_write0),
    .read_mailbox_mask0     (read_mailbox_mask0),
    .read_mailbox_address0  (read_mailbox_address0),
    .read_mailbox_wdata0    (read_mailbox_wdata0),
    .read_mailbox_enable1   (read_mailbox_enable1),
    .read_mailbox_address1  (read_mailbox_address1),
    .read_mailbox_rdata1    (read_mailbox_rdata1)
  );

  for (genvar b = 0; b < 4; b++) begin : bank
    pm_bank u_bank (
      .clk_core (clk_core),
      .enable0  (bank_enable0[b]),
      .write0   (bank_write0[b]),
      .mask0    (bank_mask0[b]),
      .address0 (bank_address0[b]),
      .wdata0   (bank_wdata0[b]),
      .rdata0   (bank_rdata0[b]),
      .enable1  (bank_enable1[b]),
      .address1 (bank_address1[b]),
      .rdata1   (bank_rdata1[b])
    );
  end

  // The write mailbox is read by the MCU on port 0 only, and the read mailbox written on port 0
  // and read by threads on port 1, so one port of each stays idle.
  mbx_ram u_write_mailbox_ram (
    .clk_core (clk_core),
    .enable0  (write_mailbox_enable0),
    .write0   (write_mailbox_write0),
    .mask0    (write_mailbox_mask0),
    .address0 (write_mailbox_address0),
    .wdata0   (write_mailbox_wdata0),
    .rdata0   (write_mailbox_rdata0),
    .enable1  (1'b0),
    .address1 (8'd0),
    .rdata1   ()
  );

  mbx_ram u_read_mailbox_ram (
    .clk_core (clk_core),
    .enable0  (read_mailbox_enable0),
    .write0   (read_mailbox_write0),
    .mask0    (read_mailbox_mask0),
    .address0 (read_mailbox_address0),
    .wdata0   (read_mailbox_wdata0),
    .rdata0   (),
    .enable1  (read_mailbox_enable1),
    .address1 (read_mailbox_address1),
    .rdata1   (read_mailbox_rdata1)
  );

  // MCU register port
  host_port u_host (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_be         (reg_be),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .hreg_en        (hreg_en),
    .hreg_we        (hreg_we),
    .hreg_addr      (hreg_addr),
    .hreg_be        (hreg_be),
    .hreg_wdata     (hreg_wdata),
    .hreg_rdata     (hreg_rdata),
    .dc_hreg_rdata  (dc_hreg_rdata),
    .hmem_req       (hmem_req),
    .hmem_we        (hmem_we),
    .hmem_target    (hmem_target),
    .hmem_addr      (hmem_addr),
    .hmem_be        (hmem_be),
    .hmem_wdata     (hmem_wdata),
    .hmem_done      (hmem_done),
    .hmem_rdata     (hmem_rdata),
    .write_mbx_full (mailbox_full[0]),
    .read_mbx_full  (mailbox_full[1])
  );

  // Register file
  logic [3:0]      rx_eof_valid;
  logic [3:0][3:0] rx_eof_kinds;

  for (genvar p = 0; p < 4; p++) begin : eof_kind
    assign rx_eof_valid[p] = rx_valid[p] & rx_eof[p];
    assign rx_eof_kinds[p] = rx_data[p][3:0];
  end

  esc_regs #(
    .WINDOWS (WINDOWS)
  ) u_regs (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .treg_en            (treg_en),
    .treg_we            (treg_we),
    .treg_re            (treg_re),
    .treg_addr          (treg_addr),
    .treg_wdata         (treg_wdata),
    .treg_rdata         (treg_rdata),
    .hreg_en            (hreg_en),
    .hreg_we            (hreg_we),
    .hreg_addr          (hreg_addr),
    .hreg_be            (hreg_be),
    .hreg_wdata         (hreg_wdata),
    .hreg_rdata         (hreg_rdata),
    .window_treg_rdata  (window_treg_rdata),
    .window_hreg_rdata  (window_hreg_rdata),
    .mailbox_treg_rdata (mailbox_treg_rdata[0] | mailbox_treg_rdata[1]),
    .mailbox_hreg_rdata (mailbox_hreg_rdata[0] | mailbox_hreg_rdata[1]),
    .dc_treg_rdata      (dc_treg_rdata),
    .dc_copy_hit        (dc_copy_hit),
    .dc_copy_data       (dc_copy_data),
    .write_mbx_full     (mailbox_full[0]),
    .read_mbx_full      (mailbox_full[1]),
    .al_event_request   (al_event_request),
    .rx_eof_valid       (rx_eof_valid),
    .rx_eof_kinds       (rx_eof_kinds),
    .underrun_count     (underrun_count),
    .station_address    (station_address),
    .process_enable     (process_enable),
    .loop_control       (loop_control),
    .phy_link           (phy_link),
    .ecat_event_irq     (ecat_event_irq),
    .al_event_mask      (al_event_mask),
    .al_control_event   (al_control_event)
  );

  // Distributed clocks
  logic       latch_event;
  logic       sync0_event;
  logic       sync1_event;
  logic [3:0] rx_sof_seen;

  assign rx_sof_seen = rx_valid & rx_sof;

  dc_unit u_dc (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .treg_en     (treg_en),
    .treg_we     (treg_we),
    .treg_re     (treg_re),
    .treg_addr   (treg_addr),
    .treg_wdata  (treg_wdata),
    .treg_rdata  (dc_treg_rdata),
    .treg_copy_hit  (dc_copy_hit),
    .treg_copy_data (dc_copy_data),
    .hreg_en     (hreg_en),
    .hreg_we     (hreg_we),
    .hreg_addr   (hreg_addr),
    .hreg_be     (hreg_be),
    .hreg_wdata  (hreg_wdata),
    .hreg_rdata  (dc_hreg_rdata),
    .rx_sof      (rx_sof_seen),
    .rx_time     (rx_time),
    .latch_in    (latch_in),
    .system_time (system_time),
    .sync_out    (sync_out),
    .latch_event (latch_event),
    .sync0_event (sync0_event),
    .sync1_event (sync1_event)
  );

  // Events and interrupt
  irq u_irq (
    .clk_core         (clk_core),
    .rst_n            (core_reset_n),
    .al_control_event (al_control_event),
    .latch_event      (latch_event),
    .sync0_event      (sync0_event),
    .sync1_event      (sync1_event),
    .write_mbx_full   (mailbox_full[0]),
    .read_mbx_full    (mailbox_full[1]),
    .al_event_mask    (al_event_mask),
    .al_event_request (al_event_request),
    .al_irq           (irq)
  );

  // MCU flash bus, one register stage
  flash_stage u_flash (
    .clk_core  (clk_core),
    .flash_in  (flash_in),
    .flash_out (flash_out)
  );

endmodule
