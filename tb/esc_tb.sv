`timescale 1ns/1ps

// Top-level testbench of esc
module esc_tb;
  import esc_tb_pkg::*;
  import esc_tb_check::*;

  // Clocks and resets
  realtime core_period;
  real tx_ppm;
  realtime tx_phase;
  logic clk_core;
  logic tx_clk;
  logic rst_core_n;
  logic [3:0] rst_rx_n;
  logic rst_tx_n;

  // MII pins
  logic [3:0] rx_clk;
  logic [3:0] rxd [4];
  logic [3:0] rx_dv;
  logic [3:0] rx_er;
  logic [3:0] txd [4];
  logic [3:0] tx_en;

  // Receive drivers and loopback
  logic [3:0] drive_clk;
  logic [3:0] drive_rxd [4];
  logic [3:0] drive_dv;
  logic [3:0] drive_er;
  logic [3:0] loop_rxd [4];
  logic [3:0] loop_dv;
  logic [3:0] loop_mask;

  // Register port, latch, SYNC, flash, test
  logic reg_req;
  logic reg_we;
  logic [15:2] reg_addr;
  logic [3:0] reg_be;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0] latch_in;
  logic [1:0] sync_out;
  logic irq;
  logic [139:0] flash_in;
  logic [139:0] flash_out;
  logic test_mode;
  logic scan_en;
  logic [12:0] scan_in;
  logic [12:0] scan_out;

  esc dut (
    .clk_core   (clk_core),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .tx_clk     (tx_clk),
    .rst_core_n (rst_core_n),
    .rst_rx0_n  (rst_rx_n[0]),
    .rst_rx1_n  (rst_rx_n[1]),
    .rst_rx2_n  (rst_rx_n[2]),
    .rst_rx3_n  (rst_rx_n[3]),
    .rst_tx_n   (rst_tx_n),
    .mii0_rxd   (rxd[0]),
    .mii1_rxd   (rxd[1]),
    .mii2_rxd   (rxd[2]),
    .mii3_rxd   (rxd[3]),
    .mii0_rx_dv (rx_dv[0]),
    .mii1_rx_dv (rx_dv[1]),
    .mii2_rx_dv (rx_dv[2]),
    .mii3_rx_dv (rx_dv[3]),
    .mii0_rx_er (rx_er[0]),
    .mii1_rx_er (rx_er[1]),
    .mii2_rx_er (rx_er[2]),
    .mii3_rx_er (rx_er[3]),
    .mii0_txd   (txd[0]),
    .mii1_txd   (txd[1]),
    .mii2_txd   (txd[2]),
    .mii3_txd   (txd[3]),
    .mii0_tx_en (tx_en[0]),
    .mii1_tx_en (tx_en[1]),
    .mii2_tx_en (tx_en[2]),
    .mii3_tx_en (tx_en[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_be     (reg_be),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .latch_in   (latch_in),
    .sync_out   (sync_out),
    .irq        (irq),
    .flash_in   (flash_in),
    .flash_out  (flash_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  mii_rx_driver rx_driver0 (.port(0), .rx_clk(drive_clk[0]), .rxd(drive_rxd[0]), .rx_dv(drive_dv[0]), .rx_er(drive_er[0]));
  mii_rx_driver rx_driver1 (.port(1), .rx_clk(drive_clk[1]), .rxd(drive_rxd[1]), .rx_dv(drive_dv[1]), .rx_er(drive_er[1]));
  mii_rx_driver rx_driver2 (.port(2), .rx_clk(drive_clk[2]), .rxd(drive_rxd[2]), .rx_dv(drive_dv[2]), .rx_er(drive_er[2]));
  mii_rx_driver rx_driver3 (.port(3), .rx_clk(drive_clk[3]), .rxd(drive_rxd[3]), .rx_dv(drive_dv[3]), .rx_er(drive_er[3]));

  mii_tx_monitor tx_monitor0 (.port(0), .tx_clk(tx_clk), .txd(txd[0]), .tx_en(tx_en[0]));
  mii_tx_monitor tx_monitor1 (.port(1), .tx_clk(tx_clk), .txd(txd[1]), .tx_en(tx_en[1]));
  mii_tx_monitor tx_monitor2 (.port(2), .tx_clk(tx_clk), .txd(txd[2]), .tx_en(tx_en[2]));
  mii_tx_monitor tx_monitor3 (.port(3), .tx_clk(tx_clk), .txd(txd[3]), .tx_en(tx_en[3]));

  mcu_port mcu (
    .clk_core  (clk_core),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_be    (reg_be),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // A looped port takes TX back on the falling edge of tx_clk, so that no receive flop
  // samples a transmit output on the edge that launches it
  for (genvar p = 0; p < 4; p++) begin : pins
    always @(negedge tx_clk) begin
      loop_rxd[p] <= txd[p];
      loop_dv[p] <= tx_en[p];
    end
    assign rx_clk[p] = loop_mask[p] ? tx_clk : drive_clk[p];
    assign rxd[p] = loop_mask[p] ? loop_rxd[p] : drive_rxd[p];
    assign rx_dv[p] = loop_mask[p] ? loop_dv[p] : drive_dv[p];
    assign rx_er[p] = loop_mask[p] ? 1'b0 : drive_er[p];
  end

  // Core and transmit clocks
  bit clocks_on = 0;

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    realtime edge_time;
    tx_clk = 1'b0;
    wait (clocks_on);
    edge_time = $realtime + tx_phase;
    forever begin
      if (edge_time > $realtime)
        #(edge_time - $realtime);
      tx_clk = ~tx_clk;
      edge_time += 20.0 / (1.0 + tx_ppm * 1.0e-6);
    end
  end

  // Next clk_core rise after t
  realtime core_rise = 0.0;

  always @(posedge clk_core)
    core_rise = $realtime;

  function automatic realtime core_rise_after(realtime t);
    realtime next;
    next = core_rise;
    while (next <= t)
      next += core_period;
    return next;
  endfunction

  // Register port rules. They start after time 0: a falling edge at time 0 comes in the same time
  // step as the first fall of rst_core_n, and a gate netlist whose flops start at 1 had not yet
  // cleared them when the rules read reg_ack, irq and sync_out.
  always @(negedge clk_core) if ($realtime > 0) begin
    if (reg_ack === 1'b1 && rst_core_n !== 1'b1)
      fail("reg_ack high while rst_core_n is low");
    if (reg_ack === 1'b1 && reg_req !== 1'b1)
      fail("reg_ack without reg_req");
    if (rst_core_n === 1'b1 && $isunknown({reg_ack, irq, sync_out}))
      fail("unknown reg_ack, irq or sync_out");
    if (clocks_on && rst_core_n === 1'b0 && {irq, sync_out} !== 3'b000)
      fail($sformatf("irq %b, sync_out %b while rst_core_n is low", irq, sync_out));
  end

  // Register port timing: a request is taken from the third clk_core edge after rst_core_n
  // rises, and the edge that ends the ack cycle still sees the old request
  int core_edges = 0;
  int request_cycle = -1;
  logic [15:0] request_address;
  bit request_late = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_edges = 0;
      request_cycle = -1;
    end else begin
      if (core_edges < 3)
        core_edges++;
      if (request_cycle == -2)
        request_cycle = -1;
      else if (request_cycle >= 0)
        request_cycle++;
      else if (reg_req === 1'b1 && core_edges >= 3) begin
        request_cycle = 0;
        request_address = {reg_addr, 2'b00};
        request_late = 0;
      end
    end
  end

  function automatic bit memory_address(logic [15:0] address);
    return address >= 16'h1000 && address < 16'h3800;
  endfunction

  always @(negedge clk_core) begin
    if (reg_ack === 1'b1 && rst_core_n === 1'b1) begin
      if (request_cycle < 1)
        fail($sformatf("reg_ack in cycle %0d of a request, before cycle 2", request_cycle + 1));
      else if (!memory_address(request_address) && request_cycle != 1)
        fail($sformatf("reg_ack for register 0x%04h in cycle %0d, expected cycle 2", request_address, request_cycle + 1));
      request_cycle = -2;
    end else if (request_cycle >= 1 && !request_late
                 && (!memory_address(request_address) || request_cycle > 11)) begin
      fail($sformatf("no reg_ack for 0x%04h in cycle %0d", request_address, request_cycle + 1));
      request_late = 1;
    end
  end

  // Reset pins for the frame checker
  always @(negedge rst_core_n) if (board != null) board.reset_asserted(5, $realtime);
  always @(posedge rst_core_n) if (board != null) board.reset_released(5, $realtime);
  always @(negedge rst_tx_n) if (board != null) board.reset_asserted(4, $realtime);
  always @(posedge rst_tx_n) if (board != null) board.reset_released(4, $realtime);
  for (genvar p = 0; p < 4; p++) begin : receive_resets
    always @(negedge rst_rx_n[p]) if (board != null) board.reset_asserted(p, $realtime);
    always @(posedge rst_rx_n[p]) if (board != null) board.reset_released(p, $realtime);
  end

  // Transmit pins in reset: low at once under rst_tx_n, and from the third tx_clk edge
  // of rst_core_n; an idle transmitter drives TXD low
  int core_tx_edges = 0;

  always @(posedge tx_clk)
    core_tx_edges = rst_core_n === 1'b0 ? core_tx_edges + 1 : 0;

  always @(negedge tx_clk)
    if (monitors_on)
      for (int p = 0; p < 4; p++) begin
        if (rst_tx_n === 1'b0 && (tx_en[p] !== 1'b0 || txd[p] !== 4'h0))
          fail($sformatf("tx%0d: TX_EN %b, TXD %h while rst_tx_n is low", p, tx_en[p], txd[p]));
        if (core_tx_edges >= 3 && (tx_en[p] !== 1'b0 || txd[p] !== 4'h0))
          fail($sformatf("tx%0d: TX_EN %b, TXD %h three tx_clk edges into rst_core_n", p, tx_en[p], txd[p]));
        if (tx_en[p] === 1'b0 && txd[p] !== 4'h0)
          fail($sformatf("tx%0d: TXD %h while TX_EN is low", p, txd[p]));
      end

  always @(negedge rst_tx_n) begin
    #0.1;
    if (monitors_on && (tx_en !== 4'h0 || {txd[0], txd[1], txd[2], txd[3]} !== 16'h0))
      fail($sformatf("TX_EN %b just after rst_tx_n fell", tx_en));
  end

  // Last TX_EN fall per port
  realtime tx_fall[4] = '{-1.0, -1.0, -1.0, -1.0};
  logic [3:0] tx_en_before = 4'h0;

  always @(tx_en) begin
    for (int p = 0; p < 4; p++)
      if (tx_en_before[p] === 1'b1 && tx_en[p] === 1'b0)
        tx_fall[p] = $realtime;
    tx_en_before = tx_en;
  end

  // TX_EN rises per port
  int tx_starts[4] = '{0, 0, 0, 0};

  realtime tx_rises[4][$];
  realtime tx_falls[4][$];

  for (genvar p = 0; p < 4; p++) begin : transmit_starts
    always @(posedge tx_en[p]) begin
      tx_starts[p]++;
      tx_rises[p].push_back($realtime);
    end
    always @(negedge tx_en[p])
      tx_falls[p].push_back($realtime);
  end

  // Flash bus stage
  logic [139:0] flash_sent;
  int flash_step;

  initial begin
    flash_in = '0;
    flash_sent = '0;
    flash_step = 0;
  end

  always @(negedge clk_core) begin
    flash_step = (flash_step + 1) % 8;
    if (flash_step == 1 && flash_out !== flash_sent)
      fail("flash_out is not flash_in of one cycle before");
    if (flash_step == 0) begin
      logic [139:0] previous;
      previous = flash_sent;
      flash_sent = 140'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      flash_in = flash_sent;
      #1.0;
      if (flash_out !== previous)
        fail("flash_out follows flash_in without a register stage");
    end
  end

  // Run state
  string test;
  int seed;
  int phase = 0;
  bit strict_order = 1;
  logic [31:0] underrun_expected = 32'd0;

  // Frame checking
  initial begin
    forever begin
      #200.0;
      if (board != null) begin
        if (strict_order)
          board.match_frames();
        else
          board.match_loose();
      end
    end
  end

  // Wait for quiet ports
  task automatic settle(output bit ok);
    longint seen_progress;
    realtime since;
    ok = 1;
    seen_progress = progress;
    since = $realtime;
    forever begin
      bit busy;
      #500.0;
      if (strict_order)
        board.match_frames();
      else
        board.match_loose();
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (rx_queue[p].size() > 0 || rx_busy[p] != 0 || !monitor_idle(p))
          busy = 1;
      if (!busy && !board.expecting())
        return;
      if (progress != seen_progress) begin
        seen_progress = progress;
        since = $realtime;
      end else if ($realtime - since > 20000.0) begin
        board.report_missing();
        fail("no progress on any port for 20 us");
        ok = 0;
        return;
      end
    end
  endtask

  function automatic bit monitor_idle(int p);
    case (p)
      0: return tx_monitor0.idle();
      1: return tx_monitor1.idle();
      2: return tx_monitor2.idle();
      default: return tx_monitor3.idle();
    endcase
  endfunction

  // Background register reads
  logic [15:0] background_address [$];
  logic [3:0] background_enables [$];
  logic [31:0] background_expected [$];
  logic [31:0] background_mask [$];
  longint background_reads;

  initial begin
    int turn;
    background_reads = 0;
    turn = 0;
    forever begin
      @(posedge clk_core);
      if (background_address.size() > 0 && !mcu.busy && mcu.waiting == 0) begin
        logic [31:0] value;
        turn = (turn + 1) % background_address.size();
        mcu.read(background_address[turn], value, background_enables[turn]);
        background_reads++;
        if (turn < background_address.size() && (value & background_mask[turn]) != background_expected[turn])
          fail($sformatf("background read of 0x%04h gave %08h, expected %08h under mask %08h",
                         background_address[turn], value, background_expected[turn], background_mask[turn]));
      end
    end
  end

  // Case script
  logic [31:0] script [0:65535];
  int script_words;
  string case_folder;

  task automatic run_script(string name, output bit ended);
    int pc;
    bit ok;
    string file;
    ended = 0;
    file = {case_folder, "/", name, ".hex"};
    foreach (script[i])
      script[i] = 32'd0;
    $readmemh(file, script);
    script_words = script[1];
    if (script[0] != 32'hE5CA_5E01) begin
      fail($sformatf("%s: no case file, or a bad magic word %08h", file, script[0]));
      return;
    end
    if (script_words < 5 || script_words > 65536 || script[script_words - 1] != 32'hFF00_0000) begin
      fail($sformatf("%s: word count %0d does not end on END", file, script_words));
      return;
    end
    loop_mask = script[2][3:0];
    board.clear();
    note($sformatf("case %s: %0d words, loopback mask %04b", file, script_words, loop_mask));

    pc = 4;
    while (pc < script_words) begin
      logic [31:0] word;
      logic [7:0] opcode;
      word = script[pc];
      opcode = word[31:24];
      case (opcode)
        8'h01: begin
          if (!fits(pc, 2))
            return;
          mcu.write(word[15:0], script[pc + 1], word[19:16]);
          pc += 2;
        end
        8'h02: begin
          logic [31:0] value;
          if (!fits(pc, 3))
            return;
          mcu.read(word[15:0], value, word[19:16]);
          if ((value & script[pc + 2]) != script[pc + 1])
            fail($sformatf("read of 0x%04h gave %08h, expected %08h under mask %08h (word %0d)",
                           word[15:0], value, script[pc + 1], script[pc + 2], pc));
          pc += 3;
        end
        8'h03: begin
          if (!fits(pc, 4))
            return;
          poll(word[15:0], word[19:16], script[pc + 1], script[pc + 2], script[pc + 3], pc);
          pc += 4;
        end
        8'h04: begin
          if (!fits(pc, 3))
            return;
          if (background_address.size() == 4)
            fail($sformatf("more than four background reads at word %0d", pc));
          background_address.push_back(word[15:0]);
          background_enables.push_back(word[19:16]);
          background_expected.push_back(script[pc + 1]);
          background_mask.push_back(script[pc + 2]);
          pc += 3;
        end
        8'h10: begin
          rx_item item;
          int count;
          count = word[15:0];
          if (!fits(pc, 3 + count))
            return;
          item = new;
          item.gap = script[pc + 1];
          if (script[pc + 2][31])
            item.error_nibble = script[pc + 2][15:0];
          if (script[pc + 2][30])
            item.extra_nibble = script[pc + 2][27:24];
          for (int i = 0; i < count; i++)
            item.data.push_back(script[pc + 3 + i][7:0]);
          send(word[17:16], item);
          pc += 3 + count;
        end
        8'h11: begin
          expect_item want;
          int count;
          count = word[15:0];
          if (!fits(pc, 2 + count))
            return;
          want = new;
          want.fcs_mode = word[23:20];
          want.source_port = word[19:18];
          want.port = word[17:16];
          want.source_index = script[pc + 1];
          want.phase_one = phase == 1;
          for (int i = 0; i < count; i++)
            want.bytes.push_back(script[pc + 2 + i][8:0]);
          board.expected[want.port].push_back(want);
          pc += 2 + count;
        end
        8'h20: begin
          settle(ok);
          repeat (word[23:0])
            @(posedge clk_core);
          if (background_address.size() > 0)
            note($sformatf("%0d background reads", background_reads));
          background_address.delete();
          background_enables.delete();
          background_expected.delete();
          background_mask.delete();
          board.check_unexpected($sformatf("wait at word %0d", pc));
          if (!ok)
            return;
          pc += 1;
        end
        8'h30: begin
          repeat (4)
            @(posedge clk_core);
          #1.0;
          if (irq !== word[0])
            fail($sformatf("irq is %b, expected %b (word %0d)", irq, word[0], pc));
          pc += 1;
        end
        8'h40: begin
          phase = word[7:0];
          pc += 1;
        end
        8'hFF: begin
          ended = 1;
          return;
        end
        default: begin
          fail($sformatf("%s: unknown opcode %02h at word %0d", file, opcode, pc));
          return;
        end
      endcase
    end
    fail($sformatf("%s: ran past the last word", file));
  endtask

  // Frames of the timed cases as the reference model sends them (tests/cases/frames.hex)
  logic [31:0] reference_words [0:65535];
  bytes_t reference_frames[int];
  bit references_loaded = 0;

  task automatic load_references();
    string file;
    int words;
    int pc;
    file = {case_folder, "/frames.hex"};
    foreach (reference_words[i])
      reference_words[i] = 32'd0;
    $readmemh(file, reference_words);
    words = reference_words[1];
    references_loaded = 1;
    if (reference_words[0] != 32'hE5CA_5E01 || words < 5 || words > 65536 || reference_words[words - 1] != 32'hFF00_0000) begin
      fail($sformatf("%s: no reference frames, or a bad header", file));
      return;
    end
    pc = 4;
    while (pc < words - 1) begin
      bytes_t frame;
      int count;
      if (reference_words[pc][31:24] != 8'h12 || pc + 2 + reference_words[pc][15:0] > words - 1) begin
        fail($sformatf("%s: bad record at word %0d", file, pc));
        return;
      end
      count = reference_words[pc][15:0];
      for (int i = 0; i < count; i++)
        frame.push_back(reference_words[pc + 2 + i][7:0]);
      reference_frames[reference_words[pc + 1]] = frame;
      pc += 2 + count;
    end
  endtask

  // The bench's own expectation must equal the reference model's frame
  task automatic check_reference(int number, bytes_t frame, string what);
    bytes_t want;
    if (!references_loaded)
      load_references();
    if (!reference_frames.exists(number)) begin
      fail($sformatf("%s: reference frame %0d is missing", what, number));
      return;
    end
    want = reference_frames[number];
    if (want.size() != frame.size())
      fail($sformatf("%s: bench expects %0d bytes, the reference model %0d (frame %0d)", what, frame.size(), want.size(),
                     number));
    else
      foreach (want[i])
        if (want[i] != frame[i]) begin
          fail($sformatf("%s: bench expects %02h at byte %0d, the reference model %02h (frame %0d)", what, frame[i], i,
                         want[i], number));
          break;
        end
  endtask

  function automatic bit fits(int pc, int count);
    if (pc + count <= script_words - 1)
      return 1;
    fail($sformatf("record at word %0d runs past END", pc));
    return 0;
  endfunction

  task automatic poll(logic [15:0] address, logic [3:0] enables, logic [31:0] want, logic [31:0] mask, int limit, int pc);
    realtime start;
    logic [31:0] value;
    start = $realtime;
    forever begin
      mcu.read(address, value, enables);
      if ((value & mask) == want)
        return;
      if ($realtime - start > limit * core_period) begin
        fail($sformatf("poll of 0x%04h stayed %08h, expected %08h under mask %08h (word %0d)",
                       address, value, want, mask, pc));
        return;
      end
    end
  endtask

  task automatic send(int port, rx_item item);
    item.serial = sends[port].size();
    sends[port].push_back(item);
    rx_queue[port].push_back(item);
  endtask

  // TX underrun counters
  task automatic check_underruns();
    logic [31:0] value;
    mcu.read(16'h0310, value);
    if (value != underrun_expected)
      fail($sformatf("TX underrun counters 0x0310: %08h, expected %08h", value, underrun_expected));
    else
      note($sformatf("TX underrun counters 0x0310: %08h", value));
  endtask

  // Full reset
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_rx_n = 4'b0000;
    rst_tx_n = 1'b0;
    #(20.0 * core_period + 3.1);
    for (int p = 0; p < 4; p++) begin
      #($urandom_range(500, 4500) / 100.0);
      rst_rx_n[p] = 1'b1;
    end
    #7.3;
    rst_tx_n = 1'b1;
    #11.9;
    rst_core_n = 1'b1;
    repeat (20)
      @(posedge clk_core);
    monitors_on = 1;
  endtask

  // Watchdog
  realtime watchdog_ns;

  initial begin
    wait (clocks_on);
    case (test)
      "loop", "overlong", "resets", "mailbox": watchdog_ns = 1.6e6;
      "long_frame", "contention", "errors": watchdog_ns = 0.8e6;
      default: watchdog_ns = 0.5e6;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f us", test, watchdog_ns / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // Own traffic
  scoreboard board = null;
  bit feeding[4] = '{0, 0, 0, 0};
  int feed_size[4] = '{64, 64, 64, 64};
  int feed_kind = 0;

  // Queue an own frame
  task automatic offer(int port, bytes_t frame, bytes_t outputs[$], int ports, bit optional, output candidate entry,
                       input int gap = 12);
    rx_item item;
    item = new;
    item.data = frame;
    item.gap = gap;
    send(port, item);
    entry = new;
    entry.source_port = port;
    entry.serial = item.serial;
    entry.item = item;
    entry.outputs = outputs;
    entry.ports = ports;
    entry.optional = optional;
    board.candidates.push_back(entry);
  endtask

  // Mixed traffic frame, every other pair after a gap of an odd number of nibbles
  task automatic offer_mixed(int port, int size);
    candidate entry;
    int gap_nibbles;
    gap_nibbles = sends[port].size() / 2 % 2;
    if (feed_kind == 0 || size > 200 || sends[port].size() % 3 == 0) begin
      bytes_t frame;
      bytes_t outputs[$];
      frame = plain_frame(size, port, sends[port].size());
      outputs.push_back(frame);
      offer(port, frame, outputs, board.ports_now(port), 0, entry);
    end else
      offer_ecat(port, board.ports_now(port), 12, 0, entry);
    entry.item.gap_nibbles = gap_nibbles;
  endtask

  // BRD of 0x0000 and FPRD of process memory
  task automatic offer_ecat(int port, int ports, int gap, bit optional, output candidate entry);
    datagram list[$];
    datagram brd;
    datagram fprd;
    datagram other;
    bytes_t outputs[$];
    brd = new(8'd7, 16'h0000, 16'h0000, 2);
    brd.index = sends[port].size();
    fprd = new(8'd4, 16'h1001, 16'h1000 + 16'(4 * (sends[port].size() % 48)), 8);
    fprd.counter = 16'h0100;
    other = new(8'd4, board.station + 16'd1, 16'h1000, 2);
    other.counter = 16'h0200;
    list.push_back(brd);
    list.push_back(fprd);
    list.push_back(other);
    outputs.push_back(board.node_frame(list, port));
    offer(port, ecat_frame(list, 8'(port)), outputs, ports, optional, entry, gap);
    entry.list = list;
  endtask

  // Feed ports one frame deep
  initial begin
    for (int p = 0; p < 4; p++) begin
      feeding[p] = 0;
      feed_size[p] = 64;
    end
    feed_kind = 0;
    forever begin
      #200.0;
      for (int p = 0; p < 4; p++)
        if (feeding[p] && rx_queue[p].size() == 0)
          offer_mixed(p, feed_size[p]);
    end
  end

  // Open every port
  task automatic open_all();
    board.station = 16'h1001;
    board.enables = 4'hF;
    board.open_ports = 4'hF;
    board.read_full = 0;
    board.write_empty = 1;
    mcu.write(16'h0F00, 32'h0000_000F);
    mcu.write(16'h0100, 32'h0000_000F);
    mcu.write(16'h0010, {16'h0000, board.station}, 4'b0011);
    for (int i = 0; i < 64; i++) begin
      board.memory[i] = {$urandom()};
      mcu.write(16'h1000 + 16'(4 * i), board.memory[i]);
    end
  endtask

  // Port clock offsets and phases
  task automatic spread_clocks();
    real offsets[4];
    realtime launches[4];
    offsets = '{-100.0, -37.0, 41.0, 100.0};
    launches = '{6.0, 14.0, 24.0, 32.0};
    offsets.shuffle();
    launches.shuffle();
    for (int p = 0; p < 4; p++) begin
      rx_ppm[p] = offsets[p];
      rx_phase[p] = $urandom_range(0, 3999) / 100.0;
      rx_launch[p] = test == "workload" || test == "long_frame" ? launches[p] : 20.0;
    end
    tx_ppm = $urandom_range(0, 100) - 50.0;
    tx_phase = $urandom_range(0, 3999) / 100.0;
  endtask

  task automatic start_ports();
    for (int p = 0; p < 4; p++)
      rx_run[p] = 1;
    for (int p = 0; p < 4; p++)
      note($sformatf("rx_clk%0d %0.0f ppm, phase %0.2f ns, data %0.2f ns after the edge",
                     p, rx_ppm[p], rx_phase[p], rx_launch[p]));
    note($sformatf("tx_clk %0.0f ppm, phase %0.2f ns", tx_ppm, tx_phase));
  endtask

  task automatic wait_rx_edge(int port);
    case (port)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  function automatic realtime launch_after(int port, realtime t);
    case (port)
      0: return rx_driver0.launch_after(t);
      1: return rx_driver1.launch_after(t);
      2: return rx_driver2.launch_after(t);
      default: return rx_driver3.launch_after(t);
    endcase
  endfunction

  task automatic wait_until(realtime t, string what);
    if (t < $realtime)
      fail($sformatf("bench: %s due at %0.3f ns, already past", what, t));
    else
      #(t - $realtime);
  endtask

  function automatic realtime on_grid(realtime t);
    return real'(longint'(t * 1000.0)) / 1000.0;
  endfunction

  // One reset alone in mid-traffic, kind 0 to 3 rst_rxN_n, 4 rst_tx_n, 5 rst_core_n. The byte
  // offset of the assertion moves the buffer pointers from round to round. We release only
  // after an inter-frame gap on q, so that a frame in the first cycle after it is a new frame.
  task automatic reset_episode(int kind, int q, int round);
    rx_item inflight;
    realtime asserted;
    realtime released;
    realtime release_at;
    realtime quiet;
    realtime late_start;
    int offset;
    int late;
    bit first;
    bit held;
    string name;
    candidate first_entry;
    candidate late_entry;
    logic [15:0] alias_value;

    first = kind >= 4 || round % 2 == 0;
    late = kind >= 4 ? (q + 2) % 4 : round % 2 == 1 ? q : -1;
    held = kind == 5 && round % 2 == 1;
    name = kind < 4 ? $sformatf("rst_rx%0d_n", kind) : kind == 4 ? "rst_tx_n" : "rst_core_n";

    feeding[q] = 0;
    if (late >= 0)
      feeding[late] = 0;
    while (rx_queue[q].size() != 0)
      #10.0;
    inflight = sends[q][sends[q].size() - 1];
    while (inflight.dv_rise < 0.0)
      #10.0;
    offset = 4 + (3 * round + kind) % 8 + 8 * $urandom_range(0, (inflight.data.size() - 15) / 8);
    wait_until(inflight.dv_rise + offset * 80.0 + $urandom_range(0, 7999) / 100.0, "assertion");
    asserted = $realtime;
    case (kind)
      0, 1, 2, 3: rst_rx_n[kind] = 1'b0;
      4: rst_tx_n = 1'b0;
      default: rst_core_n = 1'b0;
    endcase

    // Request held through rst_core_n
    if (held)
      fork
        begin
          #(40.0 + $urandom_range(0, 3999) / 100.0);
          mcu.write(16'h0F00, 32'h0000_000F);
        end
      join_none

    // Release after an inter-frame gap on the ports that start frames
    while (rx_busy[q] != 0 || (late >= 0 && (rx_busy[late] != 0 || rx_queue[late].size() != 0)))
      #10.0;
    quiet = sends[q][sends[q].size() - 1].dv_fall + 960.0;
    if ($realtime + 1.0 > quiet)
      quiet = $realtime + 1.0;
    release_at = quiet + $urandom_range(0, 3999) / 100.0;
    if (late >= 0) begin
      realtime late_quiet;
      late_quiet = sends[late].size() > 0 ? sends[late][sends[late].size() - 1].dv_fall + 960.0 : 0.0;
      if (release_at + 400.0 > late_quiet)
        late_quiet = release_at + 400.0;
      late_start = on_grid(launch_after(late, late_quiet));
      release_at = late_start - 400.0;
    end
    if (kind == 5) begin
      board.enables = 4'h1;
      board.station = 16'h0000;
      board.restate(asserted - 1000.0);
    end
    wait_until(release_at, "release");
    case (kind)
      0, 1, 2, 3: rst_rx_n[kind] = 1'b1;
      4: rst_tx_n = 1'b1;
      default: rst_core_n = 1'b1;
    endcase
    released = $realtime;
    note($sformatf("%s low for %0.1f ns from byte %0d of rx%0d send %0d", name, released - asserted,
                   offset, q, inflight.serial));

    // First cycle after the release
    if (first) begin
      bytes_t frame;
      bytes_t outputs[$];
      frame = plain_frame(64, q, sends[q].size());
      outputs.push_back(frame);
      offer(q, frame, outputs, 1 << board.route(q, board.open_ports), 1, first_entry, 0);
    end
    if (!held && mcu.busy)
      fail("register port busy at the release");
    alias_value = 16'($urandom());
    if (kind == 5) begin
      if (!held)
        mcu.write(16'h0F00, 32'h0000_000F);
      wait (!mcu.busy);
    end else
      mcu.write(16'h0010, {alias_value, 16'h0000}, 4'b1100);
    note($sformatf("%s access served %0.1f ns after the release", kind == 5 ? "PHY link" : "alias",
                   $realtime - released));

    // Frame exactly 400 ns after the release
    if (late >= 0) begin
      wait_until(late_start - 10.0, "frame at 400 ns");
      offer_ecat(late, 1 << board.route(late, board.open_ports), 0, 0, late_entry);
    end

    if (kind == 5) begin
      check_register(16'h0F00, 32'h0000_000F, 32'h0000_000F);
      check_register(16'h0100, 32'h0000_0001, 32'hFFFF_FFFF);
      check_register(16'h0010, 32'h0000_0000, 32'h0000_FFFF);
      check_register(16'h0130, 32'h0000_0001, 32'h0000_FFFF);
    end else begin
      check_register(16'h0010, {alias_value, board.station}, 32'hFFFF_FFFF);
      check_register(16'h0000, 32'h0000_01E5, 32'h0000_FFFF);
    end
    feeding[q] = 1;
    if (late >= 0)
      feeding[late] = 1;
    #(10000.0);

    // Where the two frames started
    if (first && (first_entry.item.dv_rise < released || first_entry.item.dv_rise > released + 40.01))
      fail($sformatf("bench: RX_DV of rx%0d rose %0.3f ns after the release, not in its first cycle", q,
                     first_entry.item.dv_rise - released));
    if (late >= 0 && on_grid(late_entry.item.dv_rise - released) != 400.0)
      fail($sformatf("bench: RX_DV of rx%0d rose %0.3f ns after the release, not 400 ns", late,
                     late_entry.item.dv_rise - released));
    if (first)
      note($sformatf("rx%0d send %0d from %0.1f ns after the release %s", q, first_entry.serial,
                     first_entry.item.dv_rise - released, first_entry.intact ? "passed intact" : "was dropped"));
    if (late >= 0)
      note($sformatf("rx%0d send %0d from 400.0 ns after the release %s", late, late_entry.serial,
                     late_entry.intact ? "passed intact" : "is missing"));
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] want, logic [31:0] mask);
    logic [31:0] value;
    mcu.read(address, value);
    if ((value & mask) != want)
      fail($sformatf("register 0x%04h is %08h, expected %08h under mask %08h", address, value, want, mask));
  endtask

  task automatic run_resets();
    bit quiet;
    strict_order = 0;
    feed_kind = 1;
    open_all();
    for (int p = 0; p < 4; p++)
      feeding[p] = 1;
    #(15000.0);
    for (int kind = 0; kind < 6; kind++)
      for (int round = 0; round < 4; round++)
        reset_episode(kind, kind < 4 ? kind : (kind + round) % 4, round);
    for (int p = 0; p < 4; p++)
      release_under_frame(p);
    for (int p = 0; p < 4; p++)
      feeding[p] = 0;
    settle(quiet);
    for (int p = 0; p < 4; p++) begin
      release_inside_frame(p, 0);
      release_inside_frame(p, 1);
    end
    for (int p = 0; p < 4; p++)
      short_reset_pulses(p, 2);
    finish_own();
  endtask

  // A frame that rises during rst_rxN_n and falls just after the release leaves nothing on
  // TXD. We release halfway between the rx_clk edges that sample the frame's third-last and
  // second-last nibbles, so the port's own synchronized release comes after its last nibble.
  task automatic release_under_frame(int port);
    candidate entry;
    bytes_t frame;
    bytes_t outputs[$];
    realtime period;
    realtime last_launch;
    realtime released;
    int target;
    int starts;

    feeding[port] = 0;
    while (rx_queue[port].size() != 0 || rx_busy[port] != 0)
      #10.0;
    #(1000.0);
    target = board.route(port, board.open_ports);
    rst_rx_n[port] = 1'b0;
    #(200.0);
    frame = plain_frame(64, port, sends[port].size());
    outputs.push_back(frame);
    offer(port, frame, outputs, 0, 0, entry, 0);
    while (entry.item.dv_rise < 0.0)
      #10.0;
    starts = tx_starts[target];
    period = 40.0 / (1.0 + rx_ppm[port] * 1.0e-6);
    last_launch = launch_after(port, entry.item.dv_rise + (2 * frame.size() - 1.5) * period);
    wait_until(last_launch - period, "release under the frame");
    rst_rx_n[port] = 1'b1;
    released = $realtime;
    wait_sent(entry.item);
    #(2000.0);
    note($sformatf("rst_rx%0d_n released %0.1f ns before RX_DV fell on rx%0d send %0d", port,
                   entry.item.dv_fall - released, port, entry.serial));
    if (tx_starts[target] != starts)
      fail($sformatf("tx%0d: %0d frames started after rst_rx%0d_n ended under a frame that rose during it",
                     target, tx_starts[target] - starts, port));
    feeding[port] = 1;
  endtask

  // A frame that rises during rst_rxN_n, with the pin released inside its preamble or its body
  // and at least 1 us before it ends, leaves nothing on any port, and the port's next frame
  // passes intact. Every other port is idle, so the TX_EN rises count this port's frames only.
  task automatic release_inside_frame(int port, bit in_body);
    candidate entry;
    candidate next_entry;
    bytes_t frame;
    bytes_t outputs[$];
    realtime released;
    realtime offset;
    string where;
    int starts;

    where = in_body ? "body" : "preamble";
    starts = all_starts();
    rst_rx_n[port] = 1'b0;
    #(100.0);
    frame = plain_frame(64, port, sends[port].size());
    outputs.push_back(frame);
    offer(port, frame, outputs, 0, 0, entry, 0);
    frame = plain_frame(64, port, sends[port].size());
    outputs.delete();
    outputs.push_back(frame);
    offer(port, frame, outputs, 1 << board.route(port, board.open_ports), 0, next_entry);

    // Release
    while (entry.item.dv_rise < 0.0)
      #10.0;
    offset = in_body ? 80.0 * (12 + 13 * port + $urandom_range(0, 7)) : 40.0 * (1 + 3 * port);
    wait_until(entry.item.dv_rise + offset + $urandom_range(0, 3999) / 100.0, "release inside the frame");
    rst_rx_n[port] = 1'b1;
    released = $realtime;

    // Nothing until the next frame rises
    while (next_entry.item.dv_rise < 0.0)
      #10.0;
    note($sformatf("rst_rx%0d_n released in the %s of rx%0d send %0d, %0.1f ns after RX_DV rose and %0.1f ns before it fell",
                   port, where, port, entry.serial, released - entry.item.dv_rise, entry.item.dv_fall - released));
    if (entry.item.dv_fall - released < 1000.0)
      fail($sformatf("bench: rx%0d send %0d ended %0.1f ns after the release, not 1 us", port, entry.serial,
                     entry.item.dv_fall - released));
    if (all_starts() != starts)
      fail($sformatf("%0d frames started on TX from rx%0d send %0d, which rose during rst_rx%0d_n released in its %s",
                     all_starts() - starts, port, entry.serial, port, where));

    // Next frame whole, and nothing else
    wait_sent(next_entry.item);
    #(1000.0);
    if (!next_entry.intact)
      fail($sformatf("rx%0d send %0d, the next frame after rst_rx%0d_n was released in the %s of send %0d, did not leave intact",
                     port, next_entry.serial, port, where, entry.serial));
    if (all_starts() != starts + 1)
      fail($sformatf("%0d frames started on TX for rx%0d sends %0d and %0d, expected 1", all_starts() - starts, port,
                     entry.serial, next_entry.serial));
  endtask

  function automatic int all_starts();
    return tx_starts[0] + tx_starts[1] + tx_starts[2] + tx_starts[3];
  endfunction

  // A rst_rxN_n pulse of 2 ns in mid-frame cuts the frame as a long reset does, and the next
  // frame passes intact. We end each pulse 2 ns before an rx_clk edge and keep clk_core edges out
  // of it and of those 2 ns, so that no clock samples the pin low and only the asynchronous clear
  // and the synchronized release can carry the reset. Every other port is idle.
  task automatic short_reset_pulses(int port, int count);
    realtime period;
    period = 40.0 / (1.0 + rx_ppm[port] * 1.0e-6);
    for (int k = 0; k < count; k++) begin
      candidate cut_entry;
      candidate next_entry;
      bytes_t frame;
      bytes_t outputs[$];
      realtime start;
      realtime edge_after;
      int offset;
      int starts;

      starts = all_starts();
      frame = plain_frame(64, port, sends[port].size());
      outputs.push_back(frame);
      offer(port, frame, outputs, 1 << board.route(port, board.open_ports), 0, cut_entry);
      frame = plain_frame(64, port, sends[port].size());
      outputs.delete();
      outputs.push_back(frame);
      offer(port, frame, outputs, 1 << board.route(port, board.open_ports), 0, next_entry);

      // Pulse
      while (cut_entry.item.dv_rise < 0.0)
        #10.0;
      offset = 30 + 5 * k;
      wait_until(cut_entry.item.dv_rise + offset * 80.0, "pulse");
      do begin
        wait_rx_edge(port);
        edge_after = $realtime + period;
        start = edge_after - 4.0;
      end while (core_rise_after(start) < edge_after + 1.0);
      wait_until(start, "pulse");
      rst_rx_n[port] = 1'b0;
      #2.0;
      rst_rx_n[port] = 1'b1;
      note($sformatf("rst_rx%0d_n low for 2.0 ns at byte %0.1f of rx%0d send %0d", port,
                     (start - cut_entry.item.dv_rise) / 80.0, port, cut_entry.serial));

      // Cut frame, then the next one whole
      wait_sent(next_entry.item);
      #(1000.0);
      board.match_loose();
      if (!cut_entry.used || cut_entry.intact)
        fail($sformatf("rx%0d send %0d did not leave cut after a 2 ns rst_rx%0d_n pulse at its byte %0d", port,
                       cut_entry.serial, port, offset));
      if (!next_entry.intact)
        fail($sformatf("rx%0d send %0d, the frame after a 2 ns rst_rx%0d_n pulse, did not leave intact", port,
                       next_entry.serial, port));
      if (all_starts() != starts + 2)
        fail($sformatf("%0d frames started on TX for rx%0d sends %0d and %0d, expected 2", all_starts() - starts,
                       port, cut_entry.serial, next_entry.serial));
    end
  endtask

  // Reset pulse at a given time
  task automatic pulse_at(string name, realtime at, realtime width);
    fork
      begin
        #(at - $realtime);
        note($sformatf("%s low for %0.1f ns", name, width));
        if (name == "rst_tx_n")
          rst_tx_n = 1'b0;
        else
          rst_core_n = 1'b0;
        #(width);
        if (name == "rst_tx_n")
          rst_tx_n = 1'b1;
        else
          rst_core_n = 1'b1;
      end
    join_none
  endtask

  task automatic wait_sent(rx_item item);
    while (!item.done)
      #100.0;
  endtask

  // Mailbox frame of the master: a short FPRD or FPWR at the first byte of a mailbox, which
  // takes it, then one of its last 256 bytes, which hands it over. The second datagram's
  // data starts at byte mailbox_tail of the frame, preamble included.
  localparam int mailbox_tail = 8 + 14 + 2 + (10 + 4 + 2) + 10;

  task automatic offer_mailbox(int port, bit write, byte unsigned seed_byte, bit optional, output candidate entry);
    datagram list[$];
    datagram head;
    datagram tail;
    bytes_t outputs[$];
    if (write) begin
      head = new(8'd5, board.station, 16'h3000, 4);
      tail = new(8'd5, board.station, 16'h3300, 256);
      foreach (head.data[i])
        head.data[i] = 8'(i * 3 + seed_byte);
      foreach (tail.data[i])
        tail.data[i] = 8'((16'h300 + i) * 3 + seed_byte);
    end else begin
      head = new(8'd4, board.station, 16'h3400, 4);
      tail = new(8'd4, board.station, 16'h3700, 256);
    end
    head.index = seed_byte;
    tail.index = seed_byte + 8'd1;
    list.push_back(head);
    list.push_back(tail);
    outputs.push_back(board.node_frame(list, port));
    offer(port, ecat_frame(list, 8'(port)), outputs, 1 << board.route(port, board.open_ports), optional, entry);
    entry.list = list;
  endtask

  // Write mailbox words that offer_mailbox wrote
  task automatic check_write_box(byte unsigned seed_byte, string who);
    for (int i = 0; i < 65; i++) begin
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] want;
      address = i == 0 ? 16'h3000 : 16'h3300 + 16'(4 * (i - 1));
      for (int k = 0; k < 4; k++)
        want[8*k +: 8] = 8'((address - 16'h3000 + k) * 3 + seed_byte);
      mcu.read(address, value);
      if (value != want) begin
        fail($sformatf("write mailbox word 0x%04h is %08h, %s wrote %08h", address, value, who, want));
        break;
      end
    end
  endtask

  // Mailbox FULL bits
  task automatic check_mailboxes(bit write_full, bit read_now_full, string when);
    logic [31:0] value;
    mcu.read(16'h0804, value, 4'b0010);
    if (value[11] != write_full)
      fail($sformatf("write mailbox %s %s", value[11] ? "FULL" : "EMPTY", when));
    mcu.read(16'h080C, value, 4'b0010);
    if (value[11] != read_now_full)
      fail($sformatf("read mailbox %s %s", value[11] ? "FULL" : "EMPTY", when));
  endtask

  // rst_tx_n inside the mailbox data, between its last byte and the frame end, and within 450 ns
  // after the frame, before it has left TXD whole: each hand-over is dropped, and the retry gets
  // the same reply
  task automatic run_mailbox_resets();
    candidate entry;
    realtime start;
    realtime last_byte;
    realtime frame_end;
    realtime committed;
    string where[3];
    int kinds[7];
    where = '{"inside the data", "after the last byte", "after the frame"};
    kinds = '{0, 1, 2, 3, 0, 2, 3};
    strict_order = 0;
    reset_all();
    open_all();
    for (int i = 0; i < 256; i++) begin
      board.read_box[i] = 32'h5A00_0000 ^ (i * 32'h0101_0107);
      mcu.write(16'h3400 + 16'(4 * i), board.read_box[i]);
    end
    board.read_full = 1;
    check_mailboxes(0, 1, "after the MCU filled the read mailbox");

    // Read mailbox, then write mailbox
    for (int attempt = 0; attempt < 7; attempt++) begin
      bit write;
      int kind;
      write = attempt >= 4;
      kind = kinds[attempt];
      offer_mailbox(0, write, 8'(attempt * 16), kind < 3, entry);
      while (entry.item.dv_rise < 0.0)
        #10.0;
      start = entry.item.dv_rise;
      last_byte = start + (mailbox_tail + 255) * 80.0;
      frame_end = start + entry.item.data.size() * 80.0;
      case (kind)
        0: pulse_at("rst_tx_n", start + (mailbox_tail + 100) * 80.0 + $urandom_range(0, 7999) / 100.0, 200.0);
        1: pulse_at("rst_tx_n", last_byte + 400.0 + $urandom_range(0, 3999) / 100.0, 200.0);
        2: pulse_at("rst_tx_n", frame_end + 250.0 + $urandom_range(0, 19999) / 100.0, 200.0);
        default: ;
      endcase
      if (kind == 3)
        watch_commit(entry, write, committed);
      else
        wait_sent(entry.item);
      #(2000.0);
      repeat (100)
        @(posedge clk_core);
      if (!write)
        check_mailboxes(0, kind != 3, kind != 3 ? {"after rst_tx_n ", where[kind]} : "after a good read");
      else
        check_mailboxes(kind == 3, 0, kind != 3 ? {"after rst_tx_n ", where[kind]} : "after a good write");
      if (kind == 3 && !entry.intact)
        fail($sformatf("the retry of the %s mailbox did not leave intact", write ? "write" : "read"));
      if (attempt == 3)
        board.read_full = 0;
    end
    check_write_box(8'(6 * 16), "the last FPWR");
    check_mailboxes(0, 0, "after the MCU read the write mailbox");
    core_reset_mailboxes();
    mailbox_races();
    mailbox_owner_cut();
    mailbox_owner_reset();
    mailbox_settling_other_port();
    read_mailbox_race();
    mailbox_commit_after_reset();
    finish_own();
  endtask

  // rst_tx_n after a mailbox frame has left TXD whole, within 600 ns after its RX_DV fell:
  // the hand-over commits all the same. First a whole-box FPWR from rx0 out on tx1 with
  // rst_tx_n for 100 ns from 60 ns after TX_EN fell, then an FPRD from rx0 that returns on tx0
  // through closed loops and an FPWR from rx3 out on tx0, each with rst_tx_n just after the fall.
  task automatic mailbox_commit_after_reset();
    candidate entry;
    logic [31:0] value;
    int port;
    realtime fell;
    check_mailboxes(0, 0, "before the resets after whole frames");

    // Whole write mailbox
    offer_whole_box(1, entry);
    port = board.route(0, board.open_ports);
    while (!entry.item.done || tx_fall[port] < entry.item.dv_fall - 80.0 || tx_en[port] !== 1'b0)
      #1.0;
    fell = tx_fall[port];
    pulse_at("rst_tx_n", fell + 60.0, 100.0);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    note($sformatf("rst_tx_n 60.0 ns after TX_EN of tx%0d fell, %0.1f ns after RX_DV fell", port,
                   fell + 60.0 - entry.item.dv_fall));
    if (!entry.intact)
      fail("whole-box FPWR before rst_tx_n did not leave intact");
    check_mailboxes(1, 0, "after rst_tx_n behind a whole-box FPWR that left whole");
    board.write_empty = 0;
    mcu.read(16'h3000, value);
    if (value != 32'h160F_0801)
      fail($sformatf("write mailbox word 0x3000 is %08h after the whole-box FPWR, expected 160f0801", value));
    mcu.read(16'h33FC, value);
    if (value != 32'hFAF3_ECE5)
      fail($sformatf("write mailbox word 0x33FC is %08h after the whole-box FPWR, expected faf3ece5", value));
    board.write_empty = 1;

    // Read mailbox, returning on tx0 with ports 1 to 3 closed
    mcu.write(16'h0100, {16'h0000, 8'hFE, 4'h0, board.enables}, 4'b0011);
    board.open_ports = 4'b0001;
    for (int i = 0; i < 256; i++)
      if (i == 0 || i >= 192) begin
        board.read_box[i] = $urandom();
        mcu.write(16'h3400 + 16'(4 * i), board.read_box[i]);
      end
    board.read_full = 1;
    offer_mailbox(0, 0, 8'hB0, 0, entry);
    reset_after_frame(entry);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    if (!entry.intact)
      fail("FPRD returning on tx0 before rst_tx_n did not leave intact");
    check_mailboxes(0, 0, "after rst_tx_n behind an FPRD that returned whole on tx0");
    board.read_full = 0;
    mcu.write(16'h0100, 32'h0000_000F, 4'b0011);
    board.open_ports = 4'hF;

    // Write mailbox from rx3 out on tx0
    offer_mailbox(3, 1, 8'hC0, 0, entry);
    reset_after_frame(entry);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    if (!entry.intact)
      fail("FPWR from rx3 before rst_tx_n did not leave intact");
    check_mailboxes(1, 0, "after rst_tx_n behind an FPWR that left whole on tx0");
    check_write_box(8'hC0, "the FPWR from rx3");
    check_mailboxes(0, 0, "after the MCU read the write mailbox");
  endtask

  // rst_tx_n for two tx_clk cycles from just after the owning frame's TX_EN fell, and within
  // 600 ns after its RX_DV fell, where a commit 50 cycles after the thread's end of frame would
  // still be pending.
  task automatic reset_after_frame(candidate entry);
    int port;
    realtime fell;
    port = board.route(entry.source_port, board.open_ports);
    while (!entry.item.done || tx_fall[port] < entry.item.dv_fall - 80.0 || tx_en[port] !== 1'b0)
      #1.0;
    fell = tx_fall[port];
    pulse_at("rst_tx_n", fell + 5.0 + $urandom_range(0, 1999) / 100.0, 80.0);
    #(30.0);
    note($sformatf("rst_tx_n %0.1f ns after TX_EN of tx%0d fell, %0.1f ns after RX_DV fell", board.reset_from[$] - fell,
                   port, board.reset_from[$] - entry.item.dv_fall));
    if (board.reset_from[$] < fell || board.reset_from[$] > entry.item.dv_fall + 600.0)
      fail("bench: rst_tx_n outside the window between TX_EN falling and the earliest commit");
    wait_sent(entry.item);
  endtask

  // Poll the mailbox status from the end of the owning frame on RX until the hand-over
  // commits. The commit comes 24 to 48 ns after the frame's TX_EN fell, so no poll answered
  // before the fall may see the new state, and none asked more than 48 ns after it the old.
  task automatic watch_commit(candidate entry, bit write, output realtime committed);
    int port;
    logic [15:0] address;
    logic [31:0] value;
    realtime asked;
    realtime last_old;
    realtime limit;
    port = board.route(entry.source_port, board.open_ports);
    address = write ? 16'h0804 : 16'h080C;
    while (!entry.item.done)
      #10.0;
    limit = $realtime + 3000.0;
    last_old = -1.0;
    asked = $realtime;
    mcu.read(address, value, 4'b0010);
    while (value[11] != write && $realtime < limit) begin
      last_old = asked;
      asked = $realtime;
      mcu.read(address, value, 4'b0010);
    end
    committed = $realtime;
    if (value[11] != write)
      fail($sformatf("%s mailbox not handed over within 3 us after the frame", write ? "write" : "read"));
    else if (tx_en[port] !== 1'b0 || tx_fall[port] < entry.item.dv_rise || tx_fall[port] >= committed)
      fail($sformatf("%s mailbox committed before %0.1f ns, TX_EN of tx%0d %s", write ? "write" : "read",
                     committed, port, tx_fall[port] < entry.item.dv_rise ? "still high"
                     : $sformatf("fell at %0.1f ns", tx_fall[port])));
    else if (last_old > tx_fall[port] + 48.0)
      fail($sformatf("%s mailbox not committed at %0.1f ns, TX_EN of tx%0d fell at %0.1f ns", write ? "write" : "read",
                     last_old, port, tx_fall[port]));
    else
      note($sformatf("%s mailbox committed %0.1f to %0.1f ns after TX_EN of tx%0d fell", write ? "write" : "read",
                     last_old - tx_fall[port], committed - tx_fall[port], port));
  endtask

  // One datagram over a whole mailbox, from rx0
  task automatic offer_whole_box(bit write, output candidate entry);
    datagram list[$];
    datagram whole;
    bytes_t outputs[$];
    whole = new(write ? 8'd5 : 8'd4, board.station, write ? 16'h3000 : 16'h3400, 1024);
    foreach (whole.data[i])
      whole.data[i] = write ? 8'(i * 7 + 1) : 8'h00;
    whole.index = 8'hC5;
    list.push_back(whole);
    outputs.push_back(board.node_frame(list, 0));
    offer(0, ecat_frame(list, 8'd0), outputs, 1 << board.route(0, board.open_ports), 0, entry);
    entry.list = list;
    while (entry.item.dv_rise < 0.0)
      #10.0;
  endtask

  // The MCU fills or empties a mailbox while a datagram over the whole of it is past its
  // first byte: that datagram is ignored as a whole, and the next one is taken whole
  task automatic mailbox_races();
    candidate entry;
    realtime committed;
    logic [31:0] value;
    realtime middle;

    // Read mailbox filled under a passing FPRD
    for (int i = 0; i < 256; i++)
      board.read_box[i] = $urandom();
    for (int i = 0; i < 255; i++)
      mcu.write(16'h3400 + 16'(4 * i), board.read_box[i]);
    offer_whole_box(0, entry);
    middle = entry.item.dv_rise + (8 + 14 + 2 + 10 + 200) * 80.0;
    wait_until(middle, "MCU write of 0x37FC");
    mcu.write(16'h37FC, board.read_box[255]);
    board.read_full = 1;
    wait_sent(entry.item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    if (!entry.intact)
      fail("FPRD passing while the MCU filled the read mailbox did not leave unchanged");
    check_mailboxes(0, 1, "after an FPRD that passed while the MCU filled it");
    offer_mailbox(0, 0, 8'hD0, 0, entry);
    watch_commit(entry, 0, committed);
    board.read_full = 0;
    wait_sent(entry.item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    if (!entry.intact)
      fail("the FPRD after the race did not return the whole message");

    // Write mailbox emptied under a passing FPWR
    offer_mailbox(0, 1, 8'hE0, 0, entry);
    watch_commit(entry, 1, committed);
    for (int i = 0; i < 255; i++)
      mcu.read(16'h3000 + 16'(4 * i), value);
    board.write_empty = 0;
    offer_whole_box(1, entry);
    middle = entry.item.dv_rise + (8 + 14 + 2 + 10 + 200) * 80.0;
    wait_until(middle, "MCU read of 0x33FC");
    mcu.read(16'h33FC, value, 4'b1000);
    board.write_empty = 1;
    wait_sent(entry.item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    if (!entry.intact)
      fail("FPWR passing while the MCU emptied the write mailbox did not leave unchanged");
    check_mailboxes(0, 0, "after an FPWR that passed while the MCU emptied it");
    mcu.read(16'h0220, value);
    if (value[8])
      fail("AL event bit 8 set by an FPWR that passed while the MCU emptied the write mailbox");
    offer_mailbox(0, 1, 8'hF0, 0, entry);
    watch_commit(entry, 1, committed);
    check_write_box(8'hF0, "the FPWR after the race");
    check_mailboxes(0, 0, "after the MCU read the write mailbox");
  endtask

  // Ports 0 and 1 on the write mailbox: port 1 takes it about 100 bytes ahead of port 0, and its
  // frame turns bad (RX_ER at byte 200) while port 0 is inside its datagrams. Port 1's hand-over
  // is dropped before port 0 reaches 0x33FF, and port 0 is still refused as a whole. A later
  // message is then taken whole.
  task automatic mailbox_owner_cut();
    candidate ahead;
    candidate behind;
    candidate later;
    realtime committed;
    while (rx_busy[0] != 0 || rx_busy[1] != 0)
      #10.0;
    offer_mailbox(1, 1, 8'h31, 0, ahead);
    ahead.item.error_nibble = 2 * 200;
    while (ahead.item.dv_rise < 0.0)
      #10.0;
    board.disturbance("RX_ER on rx1", ahead.item.dv_rise, ahead.item.dv_rise + ahead.item.data.size() * 80.0 + 1000.0);
    wait_until(ahead.item.dv_rise + 100 * 80.0 - 980.0, "FPWR from rx0");
    offer_mailbox(0, 1, 8'h32, 0, behind);
    behind.outputs[0] = ecat_frame(behind.list, 8'd0);
    check_reference(100, ahead.outputs[0], "FPWR from rx1 that owns the write mailbox");
    check_reference(101, behind.outputs[0], "FPWR from rx0 behind the owner");
    wait_sent(behind.item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    board.match_loose();
    note($sformatf("rx1 send %0d took the write mailbox %0.1f ns ahead of rx0 send %0d", ahead.serial,
                   behind.item.dv_rise - ahead.item.dv_rise, behind.serial));
    if (!behind.intact)
      fail("FPWR from rx0 behind rx1's owner did not leave unchanged");
    if (!ahead.used || ahead.intact)
      fail("FPWR from rx1 with RX_ER did not leave with a bad FCS");
    check_mailboxes(0, 0, "after the owner's frame turned bad");
    offer_mailbox(1, 1, 8'h33, 0, later);
    watch_commit(later, 1, committed);
    check_write_box(8'h33, "the FPWR after the bad frame");
    check_mailboxes(0, 0, "after the MCU read the write mailbox");
  endtask

  // As above, but port 1's frame is cut by a rst_rx1_n pulse at its byte 200, before it reaches
  // 0x33FF, so ownership ends at once while port 0 is about 100 bytes behind, past 0x3000 and
  // inside the tail datagram. Port 0's later bytes reach a mailbox without owner and are still
  // refused, because ownership is taken only at the first byte.
  task automatic mailbox_owner_reset();
    candidate ahead;
    candidate behind;
    candidate later;
    realtime committed;
    realtime cut;
    while (rx_busy[0] != 0 || rx_busy[1] != 0)
      #10.0;
    offer_mailbox(1, 1, 8'h35, 0, ahead);
    while (ahead.item.dv_rise < 0.0)
      #10.0;
    wait_until(ahead.item.dv_rise + 100 * 80.0 - 980.0, "FPWR from rx0");
    offer_mailbox(0, 1, 8'h36, 0, behind);
    behind.outputs[0] = ecat_frame(behind.list, 8'd0);
    check_reference(102, ahead.outputs[0], "FPWR from rx1 that owns the write mailbox");
    check_reference(103, behind.outputs[0], "FPWR from rx0 behind the owner");
    while (behind.item.dv_rise < 0.0)
      #10.0;
    cut = ahead.item.dv_rise + 200 * 80.0 + $urandom_range(0, 7999) / 100.0;
    wait_until(cut, "rst_rx1_n");
    rst_rx_n[1] = 1'b0;
    #(200.0);
    rst_rx_n[1] = 1'b1;
    note($sformatf("rst_rx1_n at byte %0.1f of rx1 send %0d, byte %0.1f of rx0 send %0d", (cut - ahead.item.dv_rise) / 80.0,
                   ahead.serial, (cut - behind.item.dv_rise) / 80.0, behind.serial));
    if (cut - behind.item.dv_rise < (mailbox_tail + 1) * 80.0 || cut - behind.item.dv_rise > (mailbox_tail + 200) * 80.0)
      fail("bench: rx0 is not inside its tail datagram when rst_rx1_n cuts the owner");
    wait_sent(behind.item);
    wait_sent(ahead.item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    board.match_loose();
    if (!behind.intact)
      fail("FPWR from rx0 behind rx1's owner, cut by rst_rx1_n, did not leave unchanged");
    if (!ahead.used || ahead.intact)
      fail("FPWR from rx1 cut by rst_rx1_n did not leave cut with a bad FCS");
    check_mailboxes(0, 0, "after the owner's frame was cut by rst_rx1_n");
    offer_mailbox(0, 1, 8'h37, 0, later);
    watch_commit(later, 1, committed);
    check_write_box(8'h37, "the FPWR after the cut frame");
    check_mailboxes(0, 0, "after the MCU read the write mailbox");
  endtask

  // Port 1's FPWR reaches 0x3000 about 300 ns after thread 0's end of a frame that wrote the
  // write mailbox, while that hand-over settles: refused as a whole, and the MCU reads port 0's
  // message. A first data byte reaches its thread about 2,900 ns after RX_DV rises, a thread
  // ends its frame about 180 ns after RX_DV falls, and a frame offered to an idle port rises
  // 960 to 1,000 ns later.
  task automatic mailbox_settling_other_port();
    candidate owner;
    candidate second;
    realtime committed;
    realtime fall;
    while (rx_busy[0] != 0 || rx_busy[1] != 0)
      #10.0;
    offer_mailbox(0, 1, 8'h41, 0, owner);
    while (owner.item.dv_rise < 0.0)
      #10.0;
    fall = owner.item.dv_rise + owner.item.data.size() * 80.0;
    wait_until(fall + 180.0 + 300.0 - 2900.0 - 980.0, "FPWR from rx1");
    offer_mailbox(1, 1, 8'h42, 0, second);
    second.outputs[0] = ecat_frame(second.list, 8'd1);
    check_reference(700, second.outputs[0], "FPWR from rx1 while rx0's hand-over settles");
    watch_commit(owner, 1, committed);
    wait_sent(second.item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    board.match_loose();
    note($sformatf("rx1 send %0d rose %0.1f ns before rx0 send %0d fell", second.serial,
                   fall - second.item.dv_rise, owner.serial));
    if (!second.intact)
      fail("FPWR from rx1 during the settling of rx0's hand-over did not leave unchanged");
    check_write_box(8'h41, "rx0, before rx1's FPWR");
    check_mailboxes(0, 0, "after the MCU read the write mailbox");
  endtask

  // The MCU writes the read mailbox's last word while FPRDs over the whole of it, one per port,
  // reach 0x3400. Each is refused whole or returns the whole message, and at most one takes it.
  task automatic read_mailbox_race();
    candidate reads[4];
    candidate entry;
    realtime middle;
    realtime committed;
    int takers;
    string who;

    for (int i = 0; i < 256; i++)
      board.read_box[i] = $urandom();
    for (int i = 0; i < 255; i++)
      mcu.write(16'h3400 + 16'(4 * i), board.read_box[i]);
    for (int p = 0; p < 4; p++)
      while (rx_busy[p] != 0 || rx_queue[p].size() != 0)
        #10.0;
    #(1000.0);

    for (int p = 0; p < 4; p++) begin
      datagram list[$];
      datagram out[$];
      datagram whole;
      datagram result;
      bytes_t outputs[$];
      whole = new(8'd4, board.station, 16'h3400, 1024);
      whole.index = 8'hA0 + 8'(p);
      result = whole.copy();
      for (int i = 0; i < 1024; i++)
        result.data[i] = board.read_box[i / 4][8 * (i % 4) +: 8];
      result.counter = 16'd1;
      list.push_back(whole);
      out.push_back(result);
      outputs.push_back(ecat_frame(list, 8'(p)));
      outputs.push_back(ecat_frame(out, 8'(p)));
      offer(p, ecat_frame(list, 8'(p)), outputs, 1 << board.route(p, board.open_ports), 0, reads[p], 0);
    end
    for (int p = 0; p < 4; p++)
      while (reads[p].item.dv_rise < 0.0)
        #10.0;

    // The first data byte reaches its thread about 2,900 ns after RX_DV rises. The MCU's write
    // fills the mailbox about three cycles after reg_req, among the four threads' first bytes.
    middle = 0.0;
    for (int p = 0; p < 4; p++)
      middle += reads[p].item.dv_rise / 4.0;
    wait_until(middle + 2900.0 - 4.0 * core_period, "MCU write of 0x37FC");
    mcu.write(16'h37FC, board.read_box[255]);
    note($sformatf("MCU write of 0x37FC acknowledged %0.1f ns after the mean RX_DV rise", $realtime - middle));

    for (int p = 0; p < 4; p++)
      wait_sent(reads[p].item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    board.match_loose();
    takers = 0;
    who = "";
    for (int p = 0; p < 4; p++) begin
      if (!reads[p].intact)
        fail($sformatf("FPRD of the whole read mailbox from rx%0d neither refused whole nor returned the whole message", p));
      else if (reads[p].chosen == 1) begin
        takers++;
        who = {who, $sformatf(" rx%0d", p)};
      end
    end
    note($sformatf("%0d FPRDs took the read mailbox as the MCU filled it:%s", takers, who));
    if (takers > 1)
      fail($sformatf("%0d FPRDs returned the read mailbox message", takers));
    check_mailboxes(0, takers == 0, "after the FPRDs that met the MCU's last write");
    if (takers == 0) begin
      board.read_full = 1;
      offer_whole_box(0, entry);
      watch_commit(entry, 0, committed);
      wait_sent(entry.item);
      #(2000.0);
      board.match_loose();
      if (!entry.intact)
        fail("the FPRD after the race did not return the whole message");
    end
    board.read_full = 0;
  endtask

  // rst_core_n while the MCU is part-way through a mailbox. A write mailbox message is lost,
  // as the mailbox is EMPTY after the reset and reads 0 from then on; a read mailbox message
  // that the MCU was writing is completed after the reset.
  task automatic core_reset_mailboxes();
    candidate entry;
    realtime committed;
    logic [31:0] value;
    logic [31:0] held_value;
    logic [7:0] last;

    // First poll that sees FULL, then the last byte alone
    offer_mailbox(0, 1, 8'h90, 0, entry);
    watch_commit(entry, 1, committed);
    mcu.read(16'h33FC, value, 4'b1000);
    last = 8'(16'h3FF * 3 + 8'h90);
    if (value[31:24] != last)
      fail($sformatf("byte 0x33FF read %0.1f ns after the commit is %02h, the frame wrote %02h",
                     $realtime - committed, value[31:24], last));
    check_mailboxes(0, 0, "after the MCU read byte 0x33FF");

    // Write mailbox read part-way, rst_core_n, then read on
    offer_mailbox(0, 1, 8'hA0, 0, entry);
    watch_commit(entry, 1, committed);
    #(2000.0);
    for (int i = 0; i < 64; i++) begin
      mcu.read(16'h3000 + 16'(4 * i), value);
      if (i == 0 && value != {8'(9 + 8'hA0), 8'(6 + 8'hA0), 8'(3 + 8'hA0), 8'hA0})
        fail($sformatf("write mailbox word 0x3000 is %08h before rst_core_n", value));
    end
    rst_core_n = 1'b0;
    fork
      begin
        #(40.0 + $urandom_range(0, 3999) / 100.0);
        mcu.read(16'h3100, held_value);
      end
    join_none
    #(20.0 * core_period + 5.3);
    rst_core_n = 1'b1;
    repeat (20)
      @(posedge clk_core);
    wait (!mcu.busy);
    if (held_value != 32'd0)
      fail($sformatf("write mailbox word 0x3100 read across rst_core_n is %08h, expected 0", held_value));
    open_all();
    for (int i = 0; i < 64; i++) begin
      mcu.read(16'h3104 + 16'(4 * i), value);
      if (value != 32'd0) begin
        fail($sformatf("write mailbox word 0x%04h is %08h after rst_core_n, expected 0", 16'h3104 + 16'(4 * i), value));
        break;
      end
    end
    check_mailboxes(0, 0, "after rst_core_n in the MCU's read");

    // Read mailbox written half, rst_core_n, then the other half
    for (int i = 0; i < 256; i++)
      board.read_box[i] = $urandom();
    for (int i = 0; i < 128; i++)
      mcu.write(16'h3400 + 16'(4 * i), board.read_box[i]);
    rst_core_n = 1'b0;
    #(20.0 * core_period + 7.9);
    rst_core_n = 1'b1;
    repeat (20)
      @(posedge clk_core);
    open_all();
    check_mailboxes(0, 0, "after rst_core_n in the MCU's write");
    for (int i = 128; i < 256; i++)
      mcu.write(16'h3400 + 16'(4 * i), board.read_box[i]);
    board.read_full = 1;
    check_mailboxes(0, 1, "after the MCU completed the read mailbox across rst_core_n");
    offer_mailbox(0, 0, 8'hB0, 0, entry);
    watch_commit(entry, 0, committed);
    board.read_full = 0;
    wait_sent(entry.item);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    if (!entry.intact)
      fail("the read mailbox completed across rst_core_n did not leave intact");
  endtask

  logic [3:0] links;

  // Loop fields by MCU or BWR
  task automatic set_loops(logic [7:0] fields, bit by_frame);
    logic [3:0] open;
    for (int p = 0; p < 4; p++)
      open[p] = fields[2*p +: 2] == 2'd2 || (fields[2*p +: 2] < 2'd2 && links[p]);
    if (by_frame) begin
      datagram list[$];
      datagram d;
      candidate entry;
      bytes_t outputs[$];
      feeding[0] = 0;
      while (rx_queue[0].size() != 0)
        #10.0;
      d = new(8'd8, 16'h0000, 16'h0100, 2);
      d.data[0] = {4'h0, board.enables};
      d.data[1] = fields;
      list.push_back(d);
      outputs.push_back(board.node_frame(list, 0));
      offer(0, ecat_frame(list, 8'd0), outputs, -1, 0, entry);
      entry.list = list;
      while (entry.item.dv_rise < 0.0)
        #10.0;
      board.loop_state(open, entry.item.dv_rise + 3000.0);
      board.disturbance("loop change by datagram", entry.item.dv_rise, entry.item.dv_rise + 130000.0);
      note($sformatf("loop fields %02h by a BWR from rx0, open ports %04b", fields, open));
      feeding[0] = 1;
      fork
        begin
          wait_sent(entry.item);
          #(1000.0);
          check_register(16'h0100, {16'h0000, fields, 4'h0, board.enables}, 32'h0000_FFFF);
        end
      join_none
    end else begin
      mcu.write(16'h0100, {16'h0000, fields, 4'h0, board.enables}, 4'b0011);
      board.loop_state(open, $realtime);
      board.disturbance("loop change by the MCU", $realtime - 1500.0, $realtime + 130000.0);
      note($sformatf("loop fields %02h by the MCU, open ports %04b", fields, open));
    end
  endtask

  // Loops open and close in mid-frame by the MCU and by datagram while ports 1 to 3 carry
  // 1,518-byte frames, then link loss, then an rx clock that stops with RX_DV high. The BWR
  // frames come from port 0 only while port 1 is open: with port 1 closed, thread 0 would
  // route to a port that thread 1's last long frame may still claim, and lose the BWR.
  task automatic run_loop_changes();
    logic [7:0] fields[8];
    bit by_frame[8];
    candidate stalled;
    candidate rescue;
    realtime stop_time;
    realtime committed;
    fields = '{8'b00_11_00_00, 8'b00_10_00_00, 8'b11_00_00_00, 8'b00_00_00_00, 8'b00_00_11_00, 8'b00_00_10_00,
               8'b00_11_00_00, 8'b00_00_00_00};
    by_frame = '{0, 0, 1, 1, 0, 0, 1, 0};
    strict_order = 0;
    reset_all();
    open_all();
    links = 4'hF;
    board.loop_state(4'hF, $realtime);
    feed_size[0] = 200;
    for (int p = 1; p < 4; p++)
      feed_size[p] = 1518;
    for (int p = 0; p < 4; p++)
      feeding[p] = 1;
    #(20000.0);
    for (int i = 0; i < 8; i++) begin
      #(20000.0 + $urandom_range(0, 20000));
      set_loops(fields[i], by_frame[i]);
    end

    // Link loss on port 1
    #(20000.0 + $urandom_range(0, 20000));
    feeding[1] = 0;
    feeding[2] = 0;
    links = 4'b1101;
    mcu.write(16'h0F00, {28'd0, links});
    board.loop_state(4'b1101, $realtime);
    board.disturbance("link loss on port 1", $realtime - 1500.0, $realtime + 130000.0);
    note("link bit of port 1 cleared");
    #(40000.0);
    links = 4'hF;
    mcu.write(16'h0F00, {28'd0, links});
    board.loop_state(4'hF, $realtime);
    board.disturbance("link back on port 1", $realtime - 1500.0, $realtime + 130000.0);
    note("link bit of port 1 set");

    // rx_clk1 stops inside a write-mailbox FPWR, and port 1 is then closed so that thread 0
    // routes to port 2, which the stalled thread 1 holds until its timeout
    for (int p = 0; p < 4; p++)
      feed_size[p] = 64;
    while (rx_busy[1] != 0 || rx_busy[2] != 0)
      #100.0;
    offer_mailbox(1, 1, 8'h40, 1, stalled);
    stalled.item.stop_nibble = 2 * (mailbox_tail + 100);
    stalled.item.stop_ns = 6000.0;
    while (stalled.item.dv_rise < 0.0)
      #10.0;
    stop_time = stalled.item.dv_rise + (mailbox_tail + 100) * 80.0;
    #(stop_time - $realtime + 100.0);
    board.disturbance("rx_clk1 stopped", stop_time - 1000.0, stop_time + 8000.0);
    set_loops(8'b00_00_11_00, 0);
    #(1000.0);
    offer_mailbox(2, 1, 8'h50, 0, rescue);
    watch_commit(rescue, 1, committed);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    check_mailboxes(1, 0, "after port 2 wrote the write mailbox while thread 1 was stalled");
    check_write_box(8'h50, "port 2");
    underrun_expected = 32'h0001_0000;
    set_loops(8'b00_00_00_00, 0);
    for (int p = 0; p < 4; p++)
      feeding[p] = 1;
    #(20000.0);
    for (int p = 0; p < 4; p++)
      feeding[p] = 0;
    finish_own();
  endtask

  // RX_DV held for 6,000 byte times on port 0 around a write-mailbox FPWR; port 1 then
  // fills the mailbox while port 0 is still held, and port 0's next frame passes. The hold
  // is shorter than 100,000 byte times because each 1,000 costs about 0.4 s of the bench's
  // 40 s; 6,000 still wraps an 11- or 12-bit byte counter and outlasts the 4,000 bytes after
  // which an uncut frame ran the transmit buffer dry at 200 ppm.
  task automatic run_overlong_hold();
    candidate held;
    candidate rescue;
    candidate next_frame;
    realtime committed;
    bytes_t outputs[$];
    logic [31:0] value;
    strict_order = 0;
    reset_all();
    open_all();
    offer_mailbox(0, 1, 8'h60, 1, held);
    held.item.fill = 6000 - held.item.data.size();
    while (held.item.dv_rise < 0.0)
      #10.0;
    board.disturbance("over-long frame on rx0", held.item.dv_rise, held.item.dv_rise + 6000 * 80.0);
    #(130000.0);
    offer_mailbox(1, 1, 8'h70, 0, rescue);
    watch_commit(rescue, 1, committed);
    #(2000.0);
    repeat (100)
      @(posedge clk_core);
    check_mailboxes(1, 0, "after port 1 wrote the write mailbox during the over-long frame");
    check_write_box(8'h70, "port 1");
    wait_sent(held.item);
    begin
      bytes_t frame;
      frame = plain_frame(64, 0, sends[0].size());
      outputs.push_back(frame);
      offer(0, frame, outputs, 1 << 1, 0, next_frame);
    end
    wait_sent(next_frame.item);
    finish_own();
    mcu.read(16'h0300, value);
    if (value[7:0] != 8'd1)
      fail($sformatf("rx0 frame error counter is %0d after one over-long frame", value[7:0]));
  endtask

  // Frame cases beside the error script, first with exact expected frames, then receive clock
  // pauses that run a transmit buffer dry, then port claims inside a transmit gap
  task automatic run_frame_cases();
    bit ok;
    reset_all();
    open_all();
    register_writes_by_port();
    unknown_commands();
    empty_datagrams();
    split_windows();
    frame_without_preamble();
    settle(ok);
    board.check_unexpected("frame cases");
    even_preambles();
    receive_clock_pauses();
    gaps_after_short_frames();
    transmit_gaps();
    transmit_buffer_cases();
    delay_window();
    length_limit();
  endtask

  task automatic expect_output(int source, int serial, bytes_t data);
    expect_item want;
    want = new;
    want.port = board.route(source, board.open_ports);
    want.source_port = source;
    want.source_index = serial;
    want.fcs_mode = 1;
    want.phase_one = 0;
    foreach (data[i])
      want.bytes.push_back(data[i]);
    board.expected[want.port].push_back(want);
  endtask

  task automatic send_frame(int port, bytes_t frame, bytes_t output_frame);
    rx_item item;
    item = new;
    item.data = frame;
    send(port, item);
    expect_output(port, item.serial, output_frame);
    wait_sent(item);
  endtask

  task automatic send_datagrams(int port, datagram list[$]);
    send_frame(port, ecat_frame(list, 8'(port)), board.node_frame(list, port));
  endtask

  // Station alias written by a datagram from each port in turn
  task automatic register_writes_by_port();
    bit ok;
    for (int p = 0; p < 4; p++) begin
      datagram list[$];
      datagram write;
      logic [15:0] alias_value;
      alias_value = 16'($urandom());
      write = new(8'd5, board.station, 16'h0012, 2);
      write.data[0] = alias_value[7:0];
      write.data[1] = alias_value[15:8];
      list.push_back(write);
      send_datagrams(p, list);
      settle(ok);
      check_register(16'h0010, {alias_value, board.station}, 32'hFFFF_FFFF);
    end
  endtask

  // Codes 15 to 255 act as NOP, whatever their low bits, and a later datagram still runs
  task automatic unknown_commands();
    datagram list[$];
    byte unsigned codes[4];
    datagram read;
    bit ok;
    codes = '{8'h0F, 8'hA4, 8'hA5, 8'hFE};
    foreach (codes[i]) begin
      datagram d;
      d = new(codes[i], board.station, 16'h1000 + 16'(4 * i), 4);
      foreach (d.data[k])
        d.data[k] = 8'($urandom());
      list.push_back(d);
    end
    read = new(8'd4, board.station, 16'h1010, 4);
    read.counter = 16'h0010;
    list.push_back(read);
    send_datagrams(1, list);
    settle(ok);
    for (int i = 0; i < 4; i++)
      check_register(16'h1000 + 16'(4 * i), board.memory[i], 32'hFFFF_FFFF);
  endtask

  // Datagrams without data: ADP still counts for BWR and BRD, the counter does not
  task automatic empty_datagrams();
    datagram list[$];
    datagram write;
    datagram broadcast;
    datagram read;
    write = new(8'd8, 16'h0000, 16'h0000, 0);
    broadcast = new(8'd7, 16'h0005, 16'h0004, 0);
    read = new(8'd4, board.station, 16'h1020, 8);
    list.push_back(write);
    list.push_back(broadcast);
    list.push_back(read);
    send_datagrams(2, list);
  endtask

  // LRW whose byte is read through window 0 from the station alias and written through
  // window 1 into the ECAT event mask
  task automatic split_windows();
    datagram list[$];
    datagram out[$];
    datagram lrw;
    datagram result;
    logic [31:0] alias_word;
    logic [15:0] mask_value;
    bit ok;
    for (int w = 0; w < 2; w++) begin
      datagram window;
      window = new(8'd5, board.station, 16'h0600 + 16'(16 * w), 16);
      window.data[2] = 8'h01;
      window.data[4] = 8'h02;
      window.data[8] = w == 0 ? 8'h12 : 8'h00;
      window.data[9] = w == 0 ? 8'h00 : 8'h02;
      window.data[11] = w == 0 ? 8'h01 : 8'h02;
      window.data[12] = 8'h01;
      list.push_back(window);
    end
    send_datagrams(0, list);
    settle(ok);
    check_register(16'h0600, 32'h0001_0000, 32'hFFFF_FFFF);
    check_register(16'h0608, 32'h0100_0012, 32'hFFFF_FFFF);
    check_register(16'h0614, 32'h0000_0002, 32'hFFFF_FFFF);
    check_register(16'h061C, 32'h0000_0001, 32'hFFFF_FFFF);

    mcu.read(16'h0010, alias_word);
    mask_value = 16'hA570;
    lrw = new(8'd12, 16'h0000, 16'h0001, 2);
    lrw.data[0] = mask_value[7:0];
    lrw.data[1] = mask_value[15:8];
    result = lrw.copy();
    result.data[0] = alias_word[23:16];
    result.data[1] = alias_word[31:24];
    result.counter = 16'd3;
    list.delete();
    list.push_back(lrw);
    out.push_back(result);
    send_frame(0, ecat_frame(list, 8'd0), ecat_frame(out, 8'd0));
    settle(ok);
    check_register(16'h0200, {16'h0000, mask_value}, 32'hFFFF_FFFF);
    check_register(16'h0010, alias_word, 32'hFFFF_FFFF);
  endtask

  // A frame whose RX_DV rises with the SFD leaves with no preamble
  task automatic frame_without_preamble();
    bytes_t frame;
    frame = plain_frame(64, 3, sends[3].size());
    frame = frame[7:$];
    send_frame(3, frame, frame);
  endtask

  // rx_clk stops for 240 ns, once in the body of a plain frame on rx3 and once before the
  // second FCS byte of an EtherCAT frame on rx1. That is beyond the transmit start reserve but
  // inside the thread timeout: each frame leaves with a bad FCS, its transmit port counts one
  // underrun, and the next frame on the port passes intact.
  task automatic receive_clock_pauses();
    int sources[2];
    sources = '{3, 1};
    strict_order = 0;
    foreach (sources[i]) begin
      candidate paused;
      candidate next;
      bytes_t outputs[$];
      int source;
      int late;
      source = sources[i];
      if (i == 0) begin
        bytes_t frame;
        frame = plain_frame(64, source, sends[source].size());
        outputs.push_back(frame);
        offer(source, frame, outputs, 1 << board.route(source, board.open_ports), 0, paused);
        late = 30;
      end else begin
        offer_ecat(source, 1 << board.route(source, board.open_ports), 12, 0, paused);
        late = 16 + {paused.item.data[8 + 15][2:0], paused.item.data[8 + 14]};
        if (late < 60)
          late = 60;
        late++;
      end

      // The receive MAC registers its pins, so a byte is complete on the edge after its
      // second nibble, and that is the edge we hold back
      paused.item.stop_nibble = 2 * (8 + late) + 2;
      paused.item.stop_ns = 240.0;
      while (paused.item.dv_rise < 0.0)
        #10.0;
      board.disturbance($sformatf("rx_clk%0d paused", source), paused.item.dv_rise,
                        paused.item.dv_rise + paused.item.data.size() * 80.0 + 1000.0);
      wait_sent(paused.item);
      outputs.delete();
      outputs.push_back(plain_frame(64, source, sends[source].size()));
      offer(source, outputs[0], outputs, 1 << board.route(source, board.open_ports), 0, next);
      wait_sent(next.item);
      #(2000.0);
      board.match_loose();
      if (paused.intact)
        fail($sformatf("frame from rx%0d with a 240 ns clock pause left with a good FCS", source));
      if (!paused.used)
        fail($sformatf("frame from rx%0d with a 240 ns clock pause did not leave as a bad frame", source));
      if (!next.intact)
        fail($sformatf("frame from rx%0d after the clock pause did not leave intact", source));
      underrun_expected[8 * board.route(source, board.open_ports) +: 8] += 8'd1;
    end
    finish_own();
  endtask

  // Frames whose preamble has 14 nibbles before the SFD nibble, an even count, after idle gaps
  // of even and odd nibble counts. The transmitted preamble follows from the received one alone,
  // so every one of these frames leaves with the same number of whole preamble bytes, six or seven.
  task automatic even_preambles();
    rx_item items[4][3];
    bytes_t bodies[4][3];
    int preamble;
    bit ok;
    preamble = -1;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) begin
        bytes_t frame;
        bytes_t nibble_bytes;
        logic [3:0] nibbles[$];
        rx_item item;
        frame = plain_frame(64, p, sends[p].size());
        repeat (14)
          nibbles.push_back(4'h5);
        nibbles.push_back(4'hD);
        for (int i = 8; i < frame.size(); i++) begin
          nibbles.push_back(frame[i][3:0]);
          nibbles.push_back(frame[i][7:4]);
        end
        for (int i = 0; i + 1 < nibbles.size(); i += 2)
          nibble_bytes.push_back({nibbles[i + 1], nibbles[i]});
        item = new;
        item.data = nibble_bytes;
        item.extra_nibble = nibbles[nibbles.size() - 1];
        item.gap_nibbles = k % 2;
        send(p, item);
        items[p][k] = item;
        bodies[p][k] = frame[8:$];
      end
    settle(ok);

    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) begin
        tx_record seen;
        int source;
        int count;
        bit equal;
        source = (p + 3) % 4;
        if (tx_seen[p].size() == 0) begin
          fail($sformatf("tx%0d: frame %0d with a 14-nibble preamble from rx%0d never left", p, k, source));
          continue;
        end
        seen = tx_seen[p].pop_front();
        count = 0;
        while (count < seen.data.size() && seen.data[count] == 8'h55)
          count++;
        equal = !seen.odd && seen.data.size() == count + 1 + bodies[source][k].size() && seen.data[count] == 8'hD5;
        for (int i = 0; equal && i < bodies[source][k].size(); i++)
          equal = seen.data[count + 1 + i] == bodies[source][k][i];
        if (!equal)
          fail($sformatf("tx%0d: frame %0d from rx%0d with a 14-nibble preamble left changed: %s", p, k, source,
                         board.leading(seen.data)));
        else if (count < 6 || count > 7)
          fail($sformatf("tx%0d: frame %0d from rx%0d left with %0d preamble bytes", p, k, source, count));
        else if (preamble >= 0 && count != preamble)
          fail($sformatf("tx%0d: frame %0d from rx%0d left with %0d preamble bytes, an earlier one with %0d", p, k,
                         source, count, preamble));
        else
          preamble = count;
        if (seen.en_rise - items[source][k].dv_rise > 600.0)
          fail($sformatf("tx%0d: latency %0.1f ns for a frame with a 14-nibble preamble", p,
                         seen.en_rise - items[source][k].dv_rise));
      end
    note($sformatf("frames with a 14-nibble preamble left with %0d preamble bytes", preamble));
  endtask

  // A processed frame that ends at its FCS position (b_tag) leaves four bytes longer than it came,
  // with its own FCS and the last byte inverted, and those bytes come out of the gap behind it.
  // The next frame follows after 1 to 5 byte times. It must leave intact after TX_EN has been low
  // for at least one tx_clk cycle, and its delay may exceed the 574 ns bound by that cycle and
  // by the four bytes less its gap.
  task automatic gaps_after_short_frames();
    int source;
    int target;
    source = 2;
    target = board.route(source, board.open_ports);
    board.check_latency = 0;
    for (int gap = 1; gap <= 5; gap++) begin
      candidate short_frame;
      candidate next;
      datagram list[$];
      datagram probe;
      bytes_t frame;
      bytes_t outputs[$];
      int first;
      realtime latency;
      realtime allowed;
      realtime fell;
      logic [31:0] crc;
      while (rx_busy[source] != 0 || rx_queue[source].size() != 0 || tx_en[target] !== 1'b0)
        #10.0;
      #(500.0);
      first = tx_rises[target].size();

      probe = new(8'd7, 16'h0000, 16'h0000, 2);
      probe.index = 8'(gap);
      list.push_back(probe);
      outputs.push_back(board.node_frame(list, source));
      frame = outputs[0][0:outputs[0].size() - 5];
      crc = crc32(frame, 8, frame.size() - 8);
      crc[31:24] = ~crc[31:24];
      for (int i = 0; i < 4; i++)
        frame.push_back(crc[8*i +: 8]);
      check_reference(300 + gap, frame, "frame ending at its FCS position");
      frame = ecat_frame(list, 8'(source));
      frame = frame[0:frame.size() - 5];
      offer(source, frame, outputs, 1 << target, 0, short_frame);
      short_frame.list = list;
      outputs.delete();
      outputs.push_back(plain_frame(64, source, sends[source].size()));
      offer(source, outputs[0], outputs, 1 << target, 0, next, gap);
      while (short_frame.item.dv_rise < 0.0)
        #10.0;
      board.disturbance("frame ending at its FCS position", short_frame.item.dv_rise,
                        short_frame.item.dv_rise + short_frame.item.data.size() * 80.0);
      wait_sent(next.item);
      #(2000.0);
      board.match_loose();

      if (!short_frame.used || short_frame.intact)
        fail($sformatf("rx%0d frame ending at its FCS position did not leave with a bad FCS", source));
      if (!next.intact)
        fail($sformatf("rx%0d frame %0d byte times behind a frame ending at its FCS position did not leave intact",
                       source, gap));
      if (tx_rises[target].size() != first + 2) begin
        fail($sformatf("tx%0d: %0d frames for the two from rx%0d with a gap of %0d byte times", target,
                       tx_rises[target].size() - first, source, gap));
        continue;
      end
      latency = tx_rises[target][first + 1] - next.item.dv_rise;
      fell = -1.0;
      foreach (tx_falls[target][i])
        if (tx_falls[target][i] < tx_rises[target][first + 1])
          fell = tx_falls[target][i];
      allowed = gap < 5 ? 574.0 + 40.0 + (4 - gap) * 80.0 : 600.0;
      note($sformatf("gap of %0d byte times after a frame ending at b_tag: RX_DV low %0.1f ns, TX_EN low %0.1f ns, next frame's delay %0.1f ns",
                     gap, next.item.dv_rise - short_frame.item.dv_fall, tx_rises[target][first + 1] - fell, latency));
      if (tx_rises[target][first + 1] - fell < 39.0)
        fail($sformatf("tx%0d: TX_EN low for %0.1f ns between a frame ending at its FCS position and the next",
                       target, tx_rises[target][first + 1] - fell));
      if (latency > allowed)
        fail($sformatf("tx%0d: delay %0.1f ns of a frame %0d byte times behind a frame ending at its FCS position, above %0.1f",
                       target, latency, gap, allowed));
    end
    board.check_latency = 1;
  endtask

  // Port claims across a loop change. With port N-1 closed, thread N-2 routes to port N, which
  // thread N-1 has just used. A frame that asks for port N about 700 ns after its TX_EN fell,
  // inside the 12 byte times of the gap, is dropped whole, and the next one passes.
  task automatic transmit_gaps();
    strict_order = 0;
    for (int target = 0; target < 4; target++) begin
      candidate first;
      candidate early;
      candidate later;
      bytes_t frame;
      bytes_t outputs[$];
      logic [7:0] fields;
      realtime fell;
      int closed;
      int source;
      closed = (target + 3) % 4;
      source = (target + 2) % 4;
      while (rx_busy[closed] != 0 || rx_busy[source] != 0)
        #10.0;

      frame = plain_frame(64, closed, sends[closed].size());
      outputs.push_back(frame);
      offer(closed, frame, outputs, 1 << target, 0, first);
      wait_sent(first.item);
      fields = 8'h00;
      fields[2 * closed +: 2] = 2'd3;
      mcu.write(16'h0100, {16'h0000, fields, 4'h0, board.enables}, 4'b0011);
      board.loop_state(4'hF & ~(4'h1 << closed), $realtime);
      while (tx_fall[target] < first.item.dv_rise)
        #10.0;
      fell = tx_fall[target];

      wait_until(fell + 560.0, "frame inside the transmit gap");
      frame = plain_frame(64, source, sends[source].size());
      outputs.delete();
      outputs.push_back(frame);
      offer(source, frame, outputs, 0, 0, early, 0);
      frame = plain_frame(64, source, sends[source].size());
      outputs.delete();
      outputs.push_back(frame);
      offer(source, frame, outputs, 1 << target, 0, later);
      wait_sent(later.item);
      #(2000.0);
      board.match_loose();
      note($sformatf("rx%0d send %0d rose %0.1f ns after TX_EN of tx%0d fell behind rx%0d send %0d", source,
                     early.serial, early.item.dv_rise - fell, target, closed, first.serial));
      if (early.used)
        fail($sformatf("tx%0d: frame from rx%0d that asked for it inside the gap after rx%0d's frame was sent",
                       target, source, closed));
      if (!later.intact)
        fail($sformatf("tx%0d: frame from rx%0d after the gap did not leave intact", target, source));

      mcu.write(16'h0100, {16'h0000, 8'h00, 4'h0, board.enables}, 4'b0011);
      board.loop_state(4'hF, $realtime);
      #(1000.0);
    end
    finish_own();
  endtask

  // Transmit buffer cases on all four ports at once: frames of one port one byte time apart, then a
  // chain of frames that end at b_tag, which makes each later frame start later
  task automatic transmit_buffer_cases();
    int pair[$];
    int chain[$];
    pair = '{20, 20};
    chain = '{24, 43, 30, 54, 27, 38, 49, 33};
    one_byte_gaps(pair);
    one_byte_gaps(chain);
    late_chains();
    finish_own();
  endtask

  task automatic wait_ports_idle();
    for (int p = 0; p < 4; p++)
      while (rx_busy[p] != 0 || rx_queue[p].size() != 0 || tx_en[p] !== 1'b0)
        #10.0;
    #(500.0);
  endtask

  // Frames from each port with RX_DV low for two nibbles between them, alternately FPRD frames of
  // the given data lengths and plain frames of as many bytes plus 34. Each must leave intact
  // with TX_EN low for those 80 ns, and with the delay of the frame before it, both to within a
  // tx_clk cycle and the drift between the two frames' starts.
  task automatic one_byte_gaps(int lengths[$]);
    candidate frames[4][$];
    int first[4];
    int first_fall[4];
    wait_ports_idle();
    for (int p = 0; p < 4; p++) begin
      first[p] = tx_rises[p].size();
      first_fall[p] = tx_falls[p].size();
    end

    for (int source = 0; source < 4; source++) begin
      int target;
      target = board.route(source, board.open_ports);
      foreach (lengths[k]) begin
        candidate entry;
        bytes_t outputs[$];
        if (k % 2 == 0) begin
          datagram list[$];
          datagram read;
          read = new(8'd4, board.station, 16'h1000 + 16'(4 * k), lengths[k]);
          read.index = 8'(k);
          list.push_back(read);
          outputs.push_back(board.node_frame(list, source));
          offer(source, ecat_frame(list, 8'(source)), outputs, 1 << target, 0, entry, k == 0 ? 12 : 1);
          entry.list = list;
        end else begin
          outputs.push_back(plain_frame(lengths[k] + 34, source, sends[source].size()));
          offer(source, outputs[0], outputs, 1 << target, 0, entry, 1);
        end
        frames[source].push_back(entry);
      end
    end
    for (int source = 0; source < 4; source++)
      wait_sent(frames[source][lengths.size() - 1].item);
    #(2000.0);
    board.match_loose();

    for (int source = 0; source < 4; source++) begin
      int target;
      target = board.route(source, board.open_ports);
      foreach (frames[source][k])
        if (!frames[source][k].intact)
          fail($sformatf("tx%0d: frame %0d of %0d from rx%0d one byte time apart did not leave intact", target, k,
                         lengths.size(), source));
      if (tx_rises[target].size() != first[target] + lengths.size()
          || tx_falls[target].size() != first_fall[target] + lengths.size()) begin
        fail($sformatf("tx%0d: %0d frames for the %0d from rx%0d one byte time apart", target,
                       tx_rises[target].size() - first[target], lengths.size(), source));
        continue;
      end
      for (int k = 1; k < lengths.size(); k++) begin
        rx_item item;
        rx_item previous;
        realtime dv_low;
        realtime en_low;
        realtime delay;
        realtime earlier;
        realtime allowed;
        item = frames[source][k].item;
        previous = frames[source][k - 1].item;
        dv_low = item.dv_rise - previous.dv_fall;
        en_low = tx_rises[target][first[target] + k] - tx_falls[target][first_fall[target] + k - 1];
        delay = tx_rises[target][first[target] + k] - item.dv_rise;
        earlier = tx_rises[target][first[target] + k - 1] - previous.dv_rise;
        allowed = 40.1 + (item.dv_rise - previous.dv_rise) * 1.0e-6 * (rx_ppm[source] < tx_ppm ?
                  tx_ppm - rx_ppm[source] : rx_ppm[source] - tx_ppm);
        note($sformatf("tx%0d: frame %0d from rx%0d, RX_DV low %0.1f ns, TX_EN low %0.1f ns, delay %0.1f ns after %0.1f ns",
                       target, k, source, dv_low, en_low, delay, earlier));
        if (en_low < dv_low - allowed || en_low > dv_low + allowed)
          fail($sformatf("tx%0d: TX_EN low for %0.1f ns before frame %0d from rx%0d, which came %0.1f ns after the one before",
                         target, en_low, k, source, dv_low));
        if (delay < earlier - allowed || delay > earlier + allowed)
          fail($sformatf("tx%0d: frame %0d from rx%0d one byte time behind the one before left %0.1f ns after RX_DV rose, that one %0.1f ns",
                         target, k, source, delay, earlier));
      end
    end
  endtask

  // From each port, four frames that end at b_tag, one byte time apart, and a plain frame after a
  // gap of 12 byte times. Each of the first three starts 280 ns later than the one before, inside
  // the 560 ns that the transmit buffer holds, so they leave whole. The fourth starts about 840 ns
  // late and may not fit: it leaves whole, or cut with the last FCS byte inverted and counted as an
  // underrun, never cut with a good FCS. The plain frame starts at most 240 ns late and leaves
  // intact.
  task automatic late_chains();
    candidate frames[4][$];
    int first[4];
    int first_fall[4];
    realtime lengths[4];
    strict_order = 0;
    board.check_latency = 0;
    wait_ports_idle();
    for (int p = 0; p < 4; p++) begin
      first[p] = tx_rises[p].size();
      first_fall[p] = tx_falls[p].size();
    end

    for (int source = 0; source < 4; source++) begin
      int target;
      target = board.route(source, board.open_ports);
      for (int k = 0; k < 5; k++) begin
        candidate entry;
        bytes_t frame;
        bytes_t outputs[$];
        if (k < 4) begin
          datagram list[$];
          datagram probe;
          probe = new(8'd7, 16'h0000, 16'h0000, 2);
          probe.index = 8'(16 + k);
          list.push_back(probe);
          outputs.push_back(board.node_frame(list, source));
          frame = ecat_frame(list, 8'(source));
          frame = frame[0:frame.size() - 5];
          offer(source, frame, outputs, 1 << target, 0, entry, k == 0 ? 12 : 1);
          entry.list = list;
          lengths[k] = 80.0 * (frame.size() + 4);
        end else begin
          frame = plain_frame(90, source, sends[source].size());
          outputs.push_back(frame);
          offer(source, frame, outputs, 1 << target, 0, entry, 12);
        end
        frames[source].push_back(entry);
      end
    end
    for (int source = 0; source < 4; source++) begin
      while (frames[source][0].item.dv_rise < 0.0)
        #10.0;
      board.disturbance("frames ending at b_tag one byte time apart", frames[source][0].item.dv_rise,
                        frames[source][0].item.dv_rise + 4 * 70 * 80.0);
    end
    for (int source = 0; source < 4; source++)
      wait_sent(frames[source][4].item);
    #(3000.0);
    board.match_loose();

    for (int source = 0; source < 4; source++) begin
      realtime sent[4];
      bit whole[4];
      int target;
      target = board.route(source, board.open_ports);
      for (int k = 0; k < 4 && first[target] + k < tx_rises[target].size()
           && first_fall[target] + k < tx_falls[target].size(); k++)
        sent[k] = tx_falls[target][first_fall[target] + k] - tx_rises[target][first[target] + k];
      for (int k = 0; k < 4; k++) begin
        whole[k] = sent[k] > lengths[k] - 20.0 && sent[k] < lengths[k] + 20.0;
        note($sformatf("tx%0d: frame %0d of a late chain from rx%0d, TX_EN high %0.1f ns, whole %0.1f ns", target, k,
                       source, sent[k], lengths[k]));
        if (k < 3 && !whole[k])
          fail($sformatf("tx%0d: frame %0d of a chain from rx%0d that end at b_tag, %0d ns late, did not leave whole",
                         target, k, source, 280 * k));
      end
      if (tx_rises[target].size() - first[target] != 5)
        fail($sformatf("tx%0d: %0d frames for the 5 of a late chain from rx%0d", target,
                       tx_rises[target].size() - first[target], source));
      if (!frames[source][4].intact)
        fail($sformatf("tx%0d: plain frame 12 byte times behind a late chain from rx%0d did not leave intact", target,
                       source));
      if (!whole[3])
        underrun_expected[8 * target +: 8] += 8'd1;
    end
    check_underruns();
    board.check_latency = 1;
  endtask


  // Delay window over clock phases. Before each frame the receive clock of port 0 slips by
  // 1.7 ns against clk_core and tx_clk, so over 24 frames the SOF entry meets every clk_core
  // phase and the TX buffer write every tx_clk phase. At the pins RX_DV comes 8 to 34 ns before
  // its sampling edge and TX_EN leaves 2 to 20 ns after tx_clk, so the interface's 478 to 574 ns
  // hold when TX_EN rises here 468 to 520 ns after the edge that samples RX_DV. The seven core
  // cycles from RX buffer read to TX buffer write are part of the 520 ns. We allow 0.1 ns for
  // the port clocks' offsets of up to 100 ppm.
  task automatic delay_window();
    int target;
    realtime shortest;
    realtime longest;
    target = board.route(0, board.open_ports);
    shortest = 1.0e6;
    longest = 0.0;
    for (int k = 0; k < 24; k++) begin
      candidate entry;
      bytes_t frame;
      bytes_t outputs[$];
      int first;
      realtime sampled;
      realtime delay;
      while (rx_busy[0] != 0 || rx_queue[0].size() != 0)
        #10.0;
      rx_shift[0] = 1.7;
      while (rx_shift[0] != 0.0)
        #10.0;

      first = tx_rises[target].size();
      frame = plain_frame(64, 0, sends[0].size());
      outputs.push_back(frame);
      offer(0, frame, outputs, 1 << target, 0, entry);
      wait (rx_dv[0] === 1'b1);
      @(posedge rx_clk[0]);
      sampled = $realtime;
      while (tx_rises[target].size() == first && $realtime < sampled + 1000.0)
        #10.0;
      if (tx_rises[target].size() == first) begin
        fail($sformatf("tx%0d: no TX_EN within 1000 ns of rx0 sampling RX_DV of send %0d", target, entry.serial));
        continue;
      end

      delay = tx_rises[target][first] - sampled;
      if (delay < shortest)
        shortest = delay;
      if (delay > longest)
        longest = delay;
      if (delay < 467.9 || delay > 520.1)
        fail($sformatf("tx%0d: TX_EN rose %0.1f ns after rx0 sampled RX_DV of send %0d, outside 468 to 520 ns (478 to 574 ns at the pins)",
                       target, delay, entry.serial));
    end
    note($sformatf("delay window: TX_EN %0.1f to %0.1f ns after the sampling edge of RX_DV", shortest, longest));
    finish_own();
  endtask

  // Frames whose EtherCAT length ends processing inside a datagram. Every byte from b16 + length
  // on leaves as it came, including working counters, ADP increments and IRQ fields, and a
  // counter or ADP that the limit splits keeps its high byte. The frames are cut at their FCS
  // position, b16 + length or b60, and leave with a good FCS.
  function automatic bytes_t with_length(bytes_t frame, int length);
    bytes_t result;
    int fcs_position;
    fcs_position = 16 + length < 60 ? 60 : 16 + length;
    result = frame[0:8 + fcs_position - 1];
    result[8 + 14] = length[7:0];
    result[8 + 15] = {4'h1, 1'b0, length[10:8]};
    append_fcs(result);
    return result;
  endfunction

  function automatic datagram position_read(datagram d, logic [15:0] irq);
    datagram result;
    result = d.copy();
    result.position = d.position + 16'd1;
    result.interrupt = d.interrupt | irq;
    if (d.position == 16'h0000 && d.data.size() > 0) begin
      for (int i = 0; i < d.data.size(); i++) begin
        int address;
        address = d.offset - 16'h1000 + i;
        result.data[i] = board.memory[address / 4][8 * (address % 4) +: 8];
      end
      result.counter = d.counter + 16'd1;
    end
    return result;
  endfunction

  task automatic pass_frame(bytes_t frame, bytes_t expected, string what);
    bytes_t outputs[$];
    candidate entry;
    int target;
    target = board.route(0, board.open_ports);
    outputs.push_back(expected);
    offer(0, frame, outputs, 1 << target, 0, entry);
    wait_sent(entry.item);
    #(2000.0);
    board.match_loose();
    if (!entry.intact)
      fail($sformatf("tx%0d: frame from rx0 send %0d (%s) did not leave as expected", target, entry.serial, what));
  endtask

  task automatic limited_frame(int length, logic [15:0] first_position, logic [15:0] first_counter,
                               logic [15:0] irq, string what);
    datagram list[$];
    datagram processed[$];
    bytes_t frame;
    bytes_t full;
    bytes_t expected;
    datagram reads[3];
    reads[0] = new(8'd1, first_position, 16'h1000, 4);
    reads[1] = new(8'd1, 16'h0000, 16'h1010, 4);
    reads[2] = new(8'd1, 16'h0000, 16'h1020, 0);
    reads[0].counter = first_counter;
    foreach (reads[i])
      list.push_back(reads[i]);
    foreach (list[i])
      processed.push_back(position_read(list[i], irq));

    frame = with_length(ecat_frame(list, 8'd0), length);
    full = ecat_frame(processed, 8'd0);
    expected = frame[0:frame.size() - 5];
    for (int b = 16; b < 16 + length && b < 60; b++)
      expected[8 + b] = full[8 + b];
    append_fcs(expected);
    pass_frame(frame, expected, $sformatf("EtherCAT length %0d, processed up to b%0d, %s", length, 16 + length, what));
  endtask

  task automatic length_limit();
    datagram list[$];
    datagram result[$];
    datagram access;
    logic [31:0] mask_word;
    logic [31:0] event_word;
    logic [31:0] status_word;
    logic [15:0] irq;
    bit ok;
    limited_frame(30, 16'h0000, 16'h0000, 16'h0000, "second counter and third datagram");
    limited_frame(9, 16'h0000, 16'h0000, 16'h0000, "inside the first header");
    limited_frame(3, 16'hFFFF, 16'h0000, 16'h0000, "ADP carry");
    limited_frame(15, 16'h0000, 16'h00FF, 16'h0000, "counter carry");

    // IRQ field of the second datagram, with AL status changed selected by the ECAT event mask
    mcu.read(16'h0200, mask_word);
    mcu.read(16'h0210, event_word);
    mcu.read(16'h0130, status_word);
    irq = mask_word[15:0] & event_word[15:0];
    access = new(8'd5, board.station, 16'h0200, 2);
    access.data[0] = 8'h08;
    list.push_back(access);
    result.push_back(list[0].copy());
    result[0].interrupt = irq;
    result[0].counter = 16'd1;
    pass_frame(ecat_frame(list, 8'd0), ecat_frame(result, 8'd0), "ECAT event mask written");
    mcu.write(16'h0130, status_word, 4'b0011);
    limited_frame(24, 16'h0000, 16'h0000, 16'h0008, "IRQ field");

    // Mask and event as they were
    list[0].data[0] = mask_word[7:0];
    list[0].data[1] = mask_word[15:8];
    result[0] = list[0].copy();
    result[0].interrupt = 16'h0008;
    result[0].counter = 16'd1;
    pass_frame(ecat_frame(list, 8'd0), ecat_frame(result, 8'd0), "ECAT event mask restored");
    access = new(8'd4, board.station, 16'h0130, 2);
    list[0] = access;
    result[0] = access.copy();
    result[0].data[0] = status_word[7:0];
    result[0].data[1] = status_word[15:8];
    result[0].interrupt = mask_word[15:0] & 16'h0008;
    result[0].counter = 16'd1;
    pass_frame(ecat_frame(list, 8'd0), ecat_frame(result, 8'd0), "AL status read");
    settle(ok);
    check_register(16'h0200, mask_word & 32'h0000_FFFF, 32'h0000_FFFF);
    check_register(16'h0210, 32'h0000_0000, 32'h0000_0008);
    finish_own();
  endtask

  // Memory forwarding cases of the pipeline model, with all ports open: own writes read back
  // from the write buffer and the write request register, writes into the held word, a held
  // word that another word's write leaves alone, the held word dropped at the datagram end, and
  // an MCU write that meets a thread read. Where each thread's result is its own whatever the
  // others do, all four ports run the case at once.
  task automatic run_forwarding_cases();
    logic [31:0] logical[$];
    logic [15:0] physical[$];
    logic [1:0] kinds[$];
    strict_order = 0;
    reset_all();
    open_all();

    logical = '{32'h0001_0000, 32'h0001_0001, 32'h0002_0000, 32'h0002_0001, 32'h0002_0000};
    physical = '{16'h1000, 16'h1000, 16'h1001, 16'h1000, 16'h1000};
    kinds = '{2'b10, 2'b01, 2'b01, 2'b01, 2'b10};
    set_windows(logical, physical, kinds);
    own_write_buffer();
    write_through();

    logical = '{32'h0001_0000, 32'h0001_0001, 32'h0001_0002, 32'h0004_0000, 32'h0004_0001, 32'h0004_0002};
    physical = '{16'h1000, 16'h1010, 16'h1000, 16'h1001, 16'h1010, 16'h1000};
    kinds = '{2'b10, 2'b10, 2'b01, 2'b01, 2'b10, 2'b01};
    set_windows(logical, physical, kinds);
    for (int p = 0; p < 4; p++)
      own_write_request(p);
    held_word_kept();
    held_word_dropped();

    read_meets_mcu_write(2, 4'hF, 0, 20);
    read_meets_mcu_write(2, 4'b0101, 6, 12);
    write_after_limit(16'h12C0, 8, 12, 1300.0);
    write_after_limit(16'h1340, 40, 48, 2840.0);
    finish_own();
  endtask

  // One-byte windows in order from window 0, the rest switched off
  task automatic set_windows(logic [31:0] logical[$], logic [15:0] physical[$], logic [1:0] kinds[$]);
    datagram list[$];
    datagram settings;
    candidate entry;
    bytes_t outputs[$];
    settings = new(8'd5, board.station, 16'h0600, 16 * 6);
    foreach (logical[w]) begin
      for (int k = 0; k < 4; k++)
        settings.data[16 * w + k] = logical[w][8*k +: 8];
      settings.data[16 * w + 4] = 8'd1;
      settings.data[16 * w + 8] = physical[w][7:0];
      settings.data[16 * w + 9] = physical[w][15:8];
      settings.data[16 * w + 11] = {6'd0, kinds[w]};
      settings.data[16 * w + 12] = 8'd1;
    end
    list.push_back(settings);
    outputs.push_back(board.node_frame(list, 0));
    offer(0, ecat_frame(list, 8'd0), outputs, 1 << board.route(0, board.open_ports), 0, entry);
    wait_sent(entry.item);
    #(1000.0);
  endtask

  task automatic set_word(logic [15:0] address, logic [31:0] value);
    mcu.write(address, value);
    board.memory[(address - 16'h1000) / 4] = value;
  endtask

  // LRW with its expected returned bytes and a working counter of 3
  task automatic offer_lrw(int port, logic [31:0] logical, bytes_t data, bytes_t returned, int reference,
                           output candidate entry);
    datagram list[$];
    datagram out[$];
    datagram lrw;
    datagram result;
    bytes_t outputs[$];
    lrw = new(8'd12, logical[15:0], logical[31:16], data.size());
    lrw.data = data;
    result = lrw.copy();
    result.data = returned;
    result.counter = 16'd3;
    list.push_back(lrw);
    out.push_back(result);
    outputs.push_back(ecat_frame(out, 8'(port)));
    check_reference(reference, outputs[0], $sformatf("LRW of %08h from rx%0d", logical, port));
    offer(port, ecat_frame(list, 8'(port)), outputs, 1 << board.route(port, board.open_ports), 0, entry);
  endtask

  task automatic check_returned(candidate entries[$], string name);
    foreach (entries[i])
      wait_sent(entries[i].item);
    #(1500.0);
    board.match_loose();
    foreach (entries[i])
      if (!entries[i].intact)
        fail($sformatf("%s: frame from rx%0d send %0d did not return the expected bytes", name,
                       entries[i].source_port, entries[i].serial));
  endtask

  // Lane 0 of a word that every thread wrote holds one thread's byte
  task automatic check_lane(logic [15:0] address, logic [23:0] upper, logic [7:0] base);
    logic [31:0] value;
    mcu.read(address, value);
    if (value[31:8] != upper || value[7:2] != base[7:2])
      fail($sformatf("word 0x%04h is %08h after four threads wrote %02h to %02h into lane 0", address, value,
                     base, base + 8'd3));
  endtask

  // Byte 0 writes 0x1000 into the write buffer and byte 1 reads it back
  task automatic own_write_buffer();
    candidate entries[$];
    set_word(16'h1000, 32'h4433_2211);
    for (int p = 0; p < 4; p++) begin
      candidate entry;
      logic [7:0] value;
      bytes_t data;
      bytes_t returned;
      value = 8'h20 + 8'(p);
      data = '{value, 8'h55};
      returned = '{value, value};
      offer_lrw(p, 32'h0001_0000, data, returned, 500 + p, entry);
      entries.push_back(entry);
    end
    check_returned(entries, "write buffer forwarding");
    check_lane(16'h1000, 24'h44_3322, 8'h20);
  endtask

  // Byte 0 reads 0x1001 and writes 0x1000 of the same word, byte 1 reads 0x1000 from the held word
  task automatic write_through();
    candidate entries[$];
    set_word(16'h1000, 32'h4433_4411);
    for (int p = 0; p < 4; p++) begin
      candidate entry;
      logic [7:0] value;
      bytes_t data;
      bytes_t returned;
      value = 8'h30 + 8'(p);
      data = '{value, 8'h33};
      returned = '{8'h44, value};
      offer_lrw(p, 32'h0002_0000, data, returned, 504 + p, entry);
      entries.push_back(entry);
    end
    check_returned(entries, "write into the held word");
    check_lane(16'h1000, 24'h44_3344, 8'h30);
  endtask

  // Byte 0 writes 0x1000, byte 1 writes 0x1010 of the same bank, which moves 0x1000 on to the
  // write request register, and byte 2 reads 0x1000. One port at a time, because once the
  // write is granted another thread's later byte may come back instead.
  task automatic own_write_request(int port);
    candidate entries[$];
    candidate entry;
    bytes_t data;
    bytes_t returned;
    logic [7:0] value;
    value = 8'h40 + 8'(port);
    set_word(16'h1000, 32'h4433_2211);
    set_word(16'h1010, 32'h8877_66AA);
    data = '{value, 8'h55, 8'h66};
    returned = '{value, 8'h55, value};
    offer_lrw(port, 32'h0001_0000, data, returned, 508 + port, entry);
    entries.push_back(entry);
    check_returned(entries, "write request forwarding");
    check_register(16'h1000, {24'h44_3322, value}, 32'hFFFF_FFFF);
    check_register(16'h1010, 32'h8877_6655, 32'hFFFF_FFFF);
  endtask

  // Byte 0 reads 0x1001, which the thread then holds, byte 1 writes 0x1010 of another word, and
  // byte 2 reads 0x1000 from the held word, untouched by that write
  task automatic held_word_kept();
    candidate entries[$];
    set_word(16'h1000, 32'h4433_22C1);
    set_word(16'h1010, 32'h8877_66AA);
    for (int p = 0; p < 4; p++) begin
      candidate entry;
      logic [7:0] value;
      bytes_t data;
      bytes_t returned;
      value = 8'h50 + 8'(p);
      data = '{8'h01, value, 8'h03};
      returned = '{8'h22, value, 8'hC1};
      offer_lrw(p, 32'h0004_0000, data, returned, 512 + p, entry);
      entries.push_back(entry);
    end
    check_returned(entries, "held word beside another word's write");
    check_lane(16'h1010, 24'h88_7766, 8'h50);
  endtask

  // FPRD of 0x1000, the MCU writes the word, and an FPRD of 0x1001 in the same frame returns
  // the new byte. The first data byte is byte 34 of the frame and the second byte 47, and the
  // MCU writes at byte 40.5 of the mean frame start.
  task automatic held_word_dropped();
    candidate entries[$];
    logic [31:0] old_word;
    logic [31:0] new_word;
    realtime middle;
    old_word = 32'h4433_22D1;
    new_word = 32'h5CA5_DD7B;
    set_word(16'h1000, old_word);
    for (int p = 0; p < 4; p++) begin
      datagram list[$];
      datagram out[$];
      datagram first;
      datagram second;
      candidate entry;
      bytes_t outputs[$];
      first = new(8'd4, board.station, 16'h1000, 1);
      second = new(8'd4, board.station, 16'h1001, 1);
      second.index = 8'd1;
      list.push_back(first);
      list.push_back(second);
      out.push_back(first.copy());
      out.push_back(second.copy());
      out[0].data[0] = old_word[7:0];
      out[0].counter = 16'd1;
      out[1].data[0] = new_word[15:8];
      out[1].counter = 16'd1;
      outputs.push_back(ecat_frame(out, 8'(p)));
      check_reference(600 + p, outputs[0], $sformatf("FPRDs of 0x1000 and 0x1001 from rx%0d", p));
      offer(p, ecat_frame(list, 8'(p)), outputs, 1 << board.route(p, board.open_ports), 0, entry);
      entries.push_back(entry);
    end
    middle = 0.0;
    foreach (entries[i]) begin
      while (entries[i].item.dv_rise < 0.0)
        #10.0;
      middle += entries[i].item.dv_rise / 4.0;
    end
    wait_until(middle + 40.5 * 80.0, "MCU write between the datagrams");
    set_word(16'h1000, new_word);
    check_returned(entries, "held word dropped at the datagram end");
  endtask

  // One-byte FPRD of 0x1022 while the MCU writes the whole word, with reg_req one cycle later in
  // each of 20 frames. Each frame returns the old or the new byte, the new one up to some frame
  // and the old one from there on. The read reaches the macro about 2,900 ns after RX_DV rises.
  // With a byte mask the FPRD reads the whole word, which must come back old or with only the
  // enabled lanes new: the lanes outside a port-0 write mask are read from the macro in the
  // cycle of the write.
  task automatic read_meets_mcu_write(int port, logic [3:0] enables, int first_cycle, int frames);
    candidate entries[$];
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] written;
    logic [15:0] address;
    int length;
    int switched;
    string pattern;
    old_word = 32'h9A5E_3C71;
    new_word = 32'h65A1_C38E;
    for (int lane = 0; lane < 4; lane++)
      written[8*lane +: 8] = enables[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
    address = enables == 4'hF ? 16'h1022 : 16'h1020;
    length = enables == 4'hF ? 1 : 4;
    for (int k = 0; k < frames; k++) begin
      datagram list[$];
      datagram replies[$];
      datagram fetch;
      bytes_t outputs[$];
      candidate entry;
      realtime start;
      if (k > 0)
        wait_until(entries[k - 1].item.dv_rise + 4000.0, "word restored");
      set_word(16'h1020, old_word);
      fetch = new(8'd4, board.station, address, length);
      fetch.index = 8'(k);
      list.push_back(fetch);
      for (int v = 0; v < 2; v++) begin
        replies.delete();
        replies.push_back(fetch.copy());
        for (int i = 0; i < length; i++)
          replies[0].data[i] = v == 0 ? old_word[8 * (address[1:0] + i) +: 8] : written[8 * (address[1:0] + i) +: 8];
        replies[0].counter = 16'd1;
        outputs.push_back(ecat_frame(replies, 8'(port)));
      end
      for (int v = 0; v < 2; v++)
        check_reference((enables == 4'hF ? 400 : 440) + 2 * k + v, outputs[v], "FPRD against an MCU write");
      offer(port, ecat_frame(list, 8'(port)), outputs, 1 << board.route(port, board.open_ports), 0, entry);
      entries.push_back(entry);
      while (entry.item.dv_rise < 0.0)
        #10.0;
      start = entry.item.dv_rise + 2720.0 + core_period * (first_cycle + k);
      wait_until(start, "MCU write against the read");
      mcu.write(16'h1020, new_word, enables);
    end
    wait_sent(entries[frames - 1].item);
    #(1500.0);
    board.match_loose();
    board.memory[8] = written;

    switched = -1;
    pattern = "";
    for (int k = 0; k < frames; k++) begin
      if (!entries[k].intact) begin
        fail($sformatf("rx%0d: FPRD %0d against the MCU write with byte enables %04b returned neither the old nor the written word",
                       port, k, enables));
        return;
      end
      pattern = {pattern, entries[k].chosen == 1 ? "n" : "o"};
      if (entries[k].chosen == 0 && switched < 0)
        switched = k;
      if (entries[k].chosen == 1 && switched >= 0)
        fail($sformatf("rx%0d: FPRD %0d returned the new bytes after an earlier one returned the old", port, k));
    end
    note($sformatf("FPRDs against MCU writes with byte enables %04b a cycle later each: %s", enables, pattern));
    if (switched <= 0)
      fail($sformatf("bench: the MCU writes did not span the thread read (%s)", pattern));
  endtask

  // APWR from rx0 whose EtherCAT length ends processing after the first two bytes of a word, and
  // an APWR of the whole word from rx1 whose datagram ends after that and before rx0's frame ends.
  // The rx1 write-back is the later one, so the word must hold all four of its bytes. With the
  // limit at b60 or more the FCS starts there, and rx0's frame ends only four bytes later, so we
  // place rx1's working counter 1.5 byte times after the limit byte.
  task automatic write_after_limit(logic [15:0] word, int size, int length, realtime lead);
    datagram list[$];
    datagram processed[$];
    datagram first;
    datagram second;
    candidate entries[$];
    candidate cut_entry;
    candidate later_entry;
    bytes_t frame;
    bytes_t full;
    bytes_t expected;
    bytes_t outputs[$];
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    realtime start;
    realtime limit_byte;
    realtime counter_byte;
    int limit;

    limit = 16 + length;
    old_word = 32'h6B1D_E407;
    new_word = 32'hC35A_9128;
    mcu.write(word, old_word);

    // Cut frame, with bytes W and W + 1 just before the limit
    first = new(8'd2, 16'h0000, word - 16'(length - 12), size);
    foreach (first.data[i])
      first.data[i] = 8'h81 + 8'(i);
    list.push_back(first);
    processed.push_back(first.copy());
    processed[0].position = 16'h0001;
    processed[0].counter = 16'h0001;
    frame = with_length(ecat_frame(list, 8'd0), length);
    full = ecat_frame(processed, 8'd0);
    expected = frame[0:frame.size() - 5];
    for (int b = 16; b < limit; b++)
      expected[8 + b] = full[8 + b];
    append_fcs(expected);
    outputs.push_back(expected);
    offer(0, frame, outputs, 1 << board.route(0, board.open_ports), 0, cut_entry);
    entries.push_back(cut_entry);

    // Whole word from rx1, launched lead after rx0's RX_DV rose
    second = new(8'd2, 16'h0000, word, 4);
    for (int k = 0; k < 4; k++)
      second.data[k] = new_word[8*k +: 8];
    list.delete();
    list.push_back(second);
    processed.delete();
    processed.push_back(second.copy());
    processed[0].position = 16'h0001;
    processed[0].counter = 16'h0001;
    outputs.delete();
    outputs.push_back(ecat_frame(processed, 8'd1));
    while (cut_entry.item.dv_rise < 0.0)
      #10.0;
    start = on_grid(launch_after(1, cut_entry.item.dv_rise + lead));
    wait_until(start - 10.0, "APWR after the limit");
    offer(1, ecat_frame(list, 8'd1), outputs, 1 << board.route(1, board.open_ports), 0, later_entry, 0);
    entries.push_back(later_entry);
    check_returned(entries, $sformatf("APWRs of 0x%04h around a limit at b%0d", word, limit));

    // Byte starts: the limit byte on rx0 and the working counter, b30, on rx1
    limit_byte = cut_entry.item.dv_rise + 80.0 * (8 + limit);
    counter_byte = later_entry.item.dv_rise + 80.0 * (8 + 30);
    note($sformatf("limit at b%0d: rx1's working counter started %0.1f ns after rx0's limit byte and %0.1f ns before rx0's RX_DV fell",
                   limit, counter_byte - limit_byte, cut_entry.item.dv_fall - counter_byte));
    if (counter_byte - limit_byte < 80.0 || cut_entry.item.dv_fall - counter_byte < 80.0)
      fail($sformatf("bench: rx1's working counter is not between rx0's limit at b%0d and rx0's end", limit));
    mcu.read(word, value);
    if (value != new_word)
      fail($sformatf("word 0x%04h is %08h after an APWR from rx0 cut at b%0d and a later APWR from rx1, expected %08h",
                     word, value, limit, new_word));
  endtask

  // System time against bench time
  real time_rate;
  real offset_low;
  real offset_high;

  task automatic read_time(logic [15:0] address, output longint value, output realtime asked, output realtime answered);
    logic [31:0] low;
    logic [31:0] high;
    asked = $realtime;
    mcu.read(address, low);
    answered = $realtime;
    mcu.read(address + 16'd4, high);
    value = {high, low};
  endtask

  task automatic calibrate();
    longint value;
    realtime asked;
    realtime answered;
    time_rate = 12.0 / core_period;
    read_time(16'h0910, value, asked, answered);
    offset_low = real'(value) - time_rate * answered;
    offset_high = real'(value) - time_rate * asked;
    note($sformatf("system time %0d read between %0.1f and %0.1f ns", value, asked, answered));
  endtask

  // SYNC edges
  realtime sync_rise[2][$];
  realtime sync_fall[2][$];

  always @(posedge sync_out[0]) sync_rise[0].push_back($realtime);
  always @(posedge sync_out[1]) sync_rise[1].push_back($realtime);
  always @(negedge sync_out[0]) sync_fall[0].push_back($realtime);
  always @(negedge sync_out[1]) sync_fall[1].push_back($realtime);

  // Latch stamp check
  task automatic check_stamp(string name, logic [15:0] address, realtime edge_time, output longint stamp);
    realtime asked;
    realtime answered;
    real low;
    real high;
    read_time(address, stamp, asked, answered);
    low = time_rate * edge_time + offset_low - 12.0;
    high = time_rate * edge_time + offset_high + 12.0;
    if (real'(stamp) < low || real'(stamp) > high)
      fail($sformatf("%s stamp %0d outside %0.0f to %0.0f for the edge at %0.2f ns", name, stamp, low, high, edge_time));
  endtask

  // SYNC1 cycle time against a SYNC0 cycle of 622 ns, with pulses of one cycle and the start
  // 3 us ahead. Each SYNC1 is due its cycle time after the nominal time of its reference SYNC0,
  // and the next reference is the first SYNC0 at or after that SYNC1. The observed SYNC0 rise
  // stands for the nominal time, since both pulses come in the first cycle at or past their time.
  task automatic sync1_schedule(int cycle1);
    localparam int cycle0 = 622;
    localparam int last = 7;
    longint now;
    longint start;
    realtime asked;
    realtime answered;
    realtime limit;
    realtime cutoff;
    int references[$];
    int reference;
    int seen;
    read_time(16'h0910, now, asked, answered);
    start = now + 3000;
    mcu.write(16'h09A0, cycle0);
    mcu.write(16'h09A4, cycle1);
    mcu.write(16'h0990, start[31:0]);
    mcu.write(16'h0994, start[63:32]);
    sync_rise[0].delete();
    sync_rise[1].delete();
    sync_fall[1].delete();
    mcu.write(16'h0980, 32'h0000_0700, 4'b1110);
    limit = $realtime + 3000.0 + (last + 4) * cycle0;
    while (sync_rise[0].size() <= last && $realtime < limit)
      #10.0;
    #(150.0);
    mcu.write(16'h0980, 32'h0000_0000, 4'b0010);
    if (sync_rise[0].size() <= last) begin
      fail($sformatf("SYNC1 cycle %0d ns: %0d SYNC0 pulses, expected %0d", cycle1, sync_rise[0].size(), last + 1));
      return;
    end

    // Reference SYNC0 of each SYNC1 due before the cutoff
    cutoff = sync_rise[0][last] + 150.0;
    reference = 0;
    while (reference * cycle0 + cycle1 <= last * cycle0 + 100) begin
      references.push_back(reference);
      reference = (reference * cycle0 + cycle1 + cycle0 - 1) / cycle0;
    end
    seen = 0;
    foreach (sync_rise[1][i])
      if (sync_rise[1][i] < cutoff)
        seen++;
    if (seen != references.size())
      fail($sformatf("SYNC1 cycle %0d ns: %0d SYNC1 pulses over %0d SYNC0 cycles, expected %0d", cycle1, seen, last,
                     references.size()));
    for (int i = 0; i < seen && i < references.size(); i++) begin
      real apart;
      apart = sync_rise[1][i] - sync_rise[0][references[i]] - cycle1 / time_rate;
      if (apart > core_period || apart < -core_period)
        fail($sformatf("SYNC1 cycle %0d ns: SYNC1 pulse %0d is %0.1f ns after SYNC0 pulse %0d, expected %0d", cycle1, i,
                       sync_rise[1][i] - sync_rise[0][references[i]], references[i], cycle1));
      if (sync_fall[1].size() > i && sync_fall[1][i] - sync_rise[1][i] != core_period)
        fail($sformatf("SYNC1 cycle %0d ns: SYNC1 pulse %0d lasts %0.1f ns with pulse length 0", cycle1, i,
                       sync_fall[1][i] - sync_rise[1][i]));
    end
    note($sformatf("SYNC1 cycle %0d ns: %0d SYNC1 pulses over %0d SYNC0 cycles of %0d ns", cycle1, seen, last, cycle0));
  endtask

  task automatic sync1_cycles();
    int cycles[5];
    cycles = '{684, 933, 1244, 1555, 622};
    foreach (cycles[i])
      sync1_schedule(cycles[i]);
  endtask

  task automatic run_dc();
    realtime edges[4];
    longint stamps[4];
    longint now;
    longint start;
    realtime asked;
    realtime answered;
    logic [31:0] value;
    int cycle0;
    int cycle1;
    int pulse;
    strict_order = 0;
    calibrate();
    sync1_cycles();

    // Latch edges at random phases
    for (int round = 0; round < 3; round++) begin
      string names[4];
      logic [15:0] addresses[4];
      names = '{"latch0 rising", "latch0 falling", "latch1 rising", "latch1 falling"};
      addresses = '{16'h09B0, 16'h09B8, 16'h09C0, 16'h09C8};
      #($urandom_range(1000, 5000) + $urandom_range(0, 1199) / 100.0);
      edges[0] = $realtime;
      latch_in[0] = 1'b1;
      #($urandom_range(0, 2) * 1.0 + $urandom_range(1, 1199) / 100.0);
      edges[2] = $realtime;
      latch_in[1] = 1'b1;
      #($urandom_range(300, 900) + $urandom_range(0, 1199) / 100.0);
      edges[1] = $realtime;
      latch_in[0] = 1'b0;
      #($urandom_range(20, 200) + $urandom_range(0, 1199) / 100.0);
      edges[3] = $realtime;
      latch_in[1] = 1'b0;
      repeat (10)
        @(posedge clk_core);
      mcu.read(16'h09AC, value, 4'b1100);
      if (value[17:16] != 2'b11 || value[25:24] != 2'b11)
        fail($sformatf("latch status %02h %02h after both edges of both inputs", value[23:16], value[31:24]));
      for (int i = 0; i < 4; i++)
        check_stamp(names[i], addresses[i], edges[i], stamps[i]);
      note($sformatf("latch stamps minus edge times: %0.1f %0.1f %0.1f %0.1f ns, system time offset %0.1f to %0.1f",
                     real'(stamps[0]) - time_rate * edges[0], real'(stamps[1]) - time_rate * edges[1],
                     real'(stamps[2]) - time_rate * edges[2], real'(stamps[3]) - time_rate * edges[3],
                     offset_low, offset_high));
      for (int i = 0; i < 4; i++)
        for (int k = i + 1; k < 4; k++) begin
          real apart;
          apart = real'(stamps[k] - stamps[i]) - time_rate * (edges[k] - edges[i]);
          if (apart > 12.0 || apart < -12.0)
            fail($sformatf("%s and %s stamps are %0d ns apart for edges %0.2f ns apart",
                           names[i], names[k], stamps[k] - stamps[i], edges[k] - edges[i]));
        end
      mcu.read(16'h09AC, value, 4'b1100);
      if (value[17:16] != 2'b00 || value[25:24] != 2'b00)
        fail($sformatf("latch status %02h %02h after reading every stamp", value[23:16], value[31:24]));
    end

    // System time offset
    begin
      longint later;
      read_time(16'h0910, now, asked, answered);
      mcu.write(16'h0920, 32'h0100_0000);
      mcu.write(16'h0924, 32'h0000_0000);
      read_time(16'h0910, later, asked, answered);
      if (later - now < 64'h0100_0000 || later - now > 64'h0100_0000 + 2000)
        fail($sformatf("system time went from %0d to %0d after an offset of 0x01000000", now, later));
      calibrate();
    end

    // SYNC0 and SYNC1 pulses
    cycle0 = 4000 + $urandom_range(0, 11);
    cycle1 = 1500 + $urandom_range(0, 11);
    pulse = 10;
    read_time(16'h0910, now, asked, answered);
    start = now + 30000;
    mcu.write(16'h0990, start[31:0]);
    mcu.write(16'h0994, start[63:32]);
    mcu.write(16'h09A0, cycle0);
    mcu.write(16'h09A4, cycle1);
    mcu.write(16'h0204, 32'h0000_0008);
    mcu.write(16'h0980, {pulse[15:0], 8'h07, 8'h00}, 4'b1110);
    sync_rise[0].delete();
    sync_rise[1].delete();
    sync_fall[0].delete();
    sync_fall[1].delete();
    #(30000.0 + 5 * cycle0 + 2000.0);
    mcu.write(16'h0980, 32'h0000_0000, 4'b0010);
    if (irq !== 1'b1)
      fail("irq low with SYNC0 status set and unmasked");
    mcu.read(16'h098C, value, 4'b1100);
    if (value[16] !== 1'b1 || value[24] !== 1'b1)
      fail($sformatf("SYNC status %02h %02h after pulses", value[23:16], value[31:24]));
    mcu.read(16'h098C, value, 4'b1100);
    if (value[16] !== 1'b0 || value[24] !== 1'b0)
      fail($sformatf("SYNC status %02h %02h after a read", value[23:16], value[31:24]));
    repeat (4)
      @(posedge clk_core);
    #1.0;
    if (irq !== 1'b0)
      fail("irq still high after the SYNC status was read");

    note($sformatf("%0d SYNC0 and %0d SYNC1 pulses, the first at %0.1f ns for system time %0d (due near %0.1f ns)",
                   sync_rise[0].size(), sync_rise[1].size(), sync_rise[0].size() > 0 ? sync_rise[0][0] : -1.0,
                   start, (real'(start) - offset_high) / time_rate));
    if (sync_rise[0].size() < 6 || sync_rise[1].size() < 6)
      fail($sformatf("%0d SYNC0 and %0d SYNC1 pulses, expected 6 each", sync_rise[0].size(), sync_rise[1].size()));
    else
      for (int k = 0; k < 6; k++) begin
        real due;
        due = (real'(start) + k * cycle0 - offset_high) / time_rate;
        if (sync_rise[0][k] < due - 12.0 || sync_rise[0][k] > (real'(start) + k * cycle0 - offset_low) / time_rate + 36.0)
          fail($sformatf("SYNC0 pulse %0d at %0.1f ns, due at system time %0d (about %0.1f ns)",
                         k, sync_rise[0][k], start + k * cycle0, due));
        if (k > 0 && (sync_rise[0][k] - sync_rise[0][0] - k * cycle0 / time_rate > 12.0
                      || sync_rise[0][k] - sync_rise[0][0] - k * cycle0 / time_rate < -12.0))
          fail($sformatf("SYNC0 pulse %0d is %0.1f ns after the first, expected %0d", k,
                         sync_rise[0][k] - sync_rise[0][0], k * cycle0));
        if (sync_fall[0].size() > k && sync_fall[0][k] - sync_rise[0][k] != pulse * core_period)
          fail($sformatf("SYNC0 pulse %0d lasts %0.1f ns, expected %0d cycles", k, sync_fall[0][k] - sync_rise[0][k], pulse));
        if (sync_rise[1][k] - sync_rise[0][k] - cycle1 / time_rate > 12.0 || sync_rise[1][k] - sync_rise[0][k] - cycle1 / time_rate < -12.0)
          fail($sformatf("SYNC1 pulse %0d is %0.1f ns after SYNC0, expected %0d", k, sync_rise[1][k] - sync_rise[0][k], cycle1));
        if (sync_fall[1].size() > k && sync_fall[1][k] - sync_rise[1][k] != pulse * core_period)
          fail($sformatf("SYNC1 pulse %0d lasts %0.1f ns, expected %0d cycles", k, sync_fall[1][k] - sync_rise[1][k], pulse));
      end
    begin
      int count;
      count = sync_rise[0].size();
      #(3.0 * cycle0);
      if (sync_rise[0].size() != count)
        fail("SYNC0 pulses go on after the unit was switched off");
    end

    check_register_file();
    check_receive_times();
    check_datagram_time_access();
    check_drift(1);
    check_drift(0);
    read_write_side_effects();
    reads_across_changes();
    latch_held_through_reset();
    finish_own();
  endtask

  // Register reads with side effects: read-and-write commands, reads across a change, and
  // latch inputs held through a core reset

  // A fresh rising edge on latch_in[0]
  task automatic raise_latch0();
    latch_in[0] = 1'b0;
    repeat (6)
      @(posedge clk_core);
    latch_in[0] = 1'b1;
    repeat (10)
      @(posedge clk_core);
  endtask

  // Stamp read by the MCU with no byte enabled, which has no side effect
  task automatic peek_stamp(logic [15:0] address, output logic [63:0] stamp);
    logic [31:0] low;
    logic [31:0] high;
    mcu.read(address, low, 4'b0000);
    mcu.read(address + 16'd4, high, 4'b0000);
    stamp = {high, low};
  endtask

  // Frame of a datagram list from a port and its replies; other replies may be added later.
  // We return once its RX_DV has risen.
  task automatic offer_replies(int port, datagram list[$], datagram replies[$], output candidate entry);
    bytes_t outputs[$];
    outputs.push_back(ecat_frame(replies, 8'(port)));
    offer(port, ecat_frame(list, 8'(port)), outputs, 1 << board.route(port, board.open_ports), 0, entry);
    entry.list = list;
    while (entry.item.dv_rise < 0.0)
      #10.0;
  endtask

  // Reply of a read at ADP 0: ADP 1, working counter 1
  function automatic datagram read_reply(datagram read, logic [63:0] value);
    datagram reply;
    reply = read.copy();
    reply.position = 16'h0001;
    for (int i = 0; i < reply.data.size(); i++)
      reply.data[i] = value[8*i +: 8];
    reply.counter = 16'd1;
    return reply;
  endfunction

  // Windows 0 and 1 of type 3, logical 0x00040000 onto AL status and 0x00040002 onto the latch0
  // rising stamp, or both off
  function automatic datagram register_windows(bit on);
    datagram settings;
    settings = new(8'd5, board.station, 16'h0600, 32);
    if (on)
      for (int w = 0; w < 2; w++) begin
        settings.data[16 * w] = w == 0 ? 8'h00 : 8'h02;
        settings.data[16 * w + 2] = 8'h04;
        settings.data[16 * w + 4] = w == 0 ? 8'h02 : 8'h08;
        settings.data[16 * w + 8] = w == 0 ? 8'h30 : 8'hB0;
        settings.data[16 * w + 9] = w == 0 ? 8'h01 : 8'h09;
        settings.data[16 * w + 11] = 8'h03;
        settings.data[16 * w + 12] = 8'h01;
      end
    return settings;
  endfunction

  // APRW, FPRW, BRW and LRW through windows each read AL status and the latch0 rising stamp
  // and write them back unchanged, each from its own port. Every read clears ECAT event bit 3
  // and latch0 status bit 0.
  task automatic read_write_side_effects();
    byte unsigned commands[4];
    string names[4];
    candidate entries[$];
    commands = '{8'd3, 8'd6, 8'd9, 8'd12};
    names = '{"APRW", "FPRW", "BRW", "LRW"};
    for (int i = 0; i < 4; i++) begin
      datagram list[$];
      datagram replies[$];
      datagram reply;
      candidate entry;
      logic [15:0] status;
      logic [63:0] stamp;
      logic [31:0] value;
      logic [15:0] position;
      status = 16'h0100 * (i + 3) + 16'h0012;
      mcu.write(16'h0130, {16'h0000, status}, 4'b0011);
      raise_latch0();
      peek_stamp(16'h09B0, stamp);
      mcu.read(16'h0210, value);
      if (!value[3])
        fail($sformatf("ECAT event request %04h after an MCU write of AL status", value[15:0]));
      mcu.read(16'h09AC, value, 4'b1100);
      if (!value[16])
        fail($sformatf("latch0 status %02h after a rising edge", value[23:16]));

      if (commands[i] == 8'd12) begin
        reply = register_windows(1);
        list.push_back(reply);
        replies.push_back(board.node_result(reply, i));
        reply = new(8'd12, 16'h0000, 16'h0004, 10);
        list.push_back(reply);
        reply = reply.copy();
        reply.data[0] = status[7:0];
        reply.data[1] = status[15:8];
        for (int k = 0; k < 8; k++)
          reply.data[2 + k] = stamp[8*k +: 8];
        reply.counter = 16'd3;
        replies.push_back(reply);
        reply = register_windows(0);
        list.push_back(reply);
        replies.push_back(board.node_result(reply, i));
      end else begin
        position = commands[i] == 8'd6 ? board.station : 16'h0000;
        reply = new(commands[i], position, 16'h0130, 2);
        list.push_back(reply);
        reply = new(commands[i], position, 16'h09B0, 8);
        list.push_back(reply);
        foreach (list[d]) begin
          reply = list[d].copy();
          if (commands[i] != 8'd6)
            reply.position = position + 16'd1;
          for (int k = 0; k < reply.data.size(); k++)
            reply.data[k] = d == 0 ? status[8*k +: 8] : stamp[8*k +: 8];
          reply.counter = 16'd3;
          replies.push_back(reply);
        end
      end
      offer_replies(i, list, replies, entry);
      entries.push_back(entry);
      wait_until(entry.item.dv_rise + (commands[i] == 8'd12 ? 7400.0 : 4800.0), "reads of the frame done");
      mcu.read(16'h0210, value);
      if (value[3])
        fail($sformatf("%s of AL status left ECAT event bit 3 set (0x0210 reads %04h)", names[i], value[15:0]));
      mcu.read(16'h09AC, value, 4'b1100);
      if (value[16])
        fail($sformatf("%s of the latch0 rising stamp left latch0 status %02h", names[i], value[23:16]));
    end
    foreach (entries[i])
      wait_sent(entries[i].item);
    #(1000.0);
    board.match_loose();
    foreach (entries[i])
      if (!entries[i].intact)
        fail($sformatf("%s of AL status and the latch0 rising stamp from rx%0d did not return the old bytes with a working counter of 3",
                       names[i], i));
  endtask

  // Multi-byte reads against a change of the register. An APRD of AL status meets an MCU write
  // three cycles later in each frame, and an APRD of the latch0 rising stamp meets a rising
  // edge 13 cycles later in each frame. Each returns the old or the new value whole, and the
  // event stays set when the old one came back. Frames rotate over the four ports.
  task automatic reads_across_changes();
    candidate entries[$];
    bit set_after[$];
    string pattern;
    logic [31:0] value;

    for (int k = 0; k < 6; k++) begin
      datagram list[$];
      datagram replies[$];
      datagram read;
      candidate entry;
      logic [15:0] values[2];
      values[0] = 16'h0101 * (2 * k + 1);
      values[1] = 16'h0101 * (2 * k + 2);
      mcu.write(16'h0130, {16'h0000, values[0]}, 4'b0011);
      read = new(8'd1, 16'h0000, 16'h0130, 2);
      read.index = 8'(k);
      list.push_back(read);
      replies.push_back(read_reply(read, 64'(values[0])));
      offer_replies(k % 4, list, replies, entry);
      replies[0] = read_reply(read, 64'(values[1]));
      entry.outputs.push_back(ecat_frame(replies, 8'(k % 4)));
      entries.push_back(entry);
      wait_until(entry.item.dv_rise + 2844.0 + 3.0 * core_period * k, "AL status write against the read");
      mcu.write(16'h0130, {16'h0000, values[1]}, 4'b0011);
      wait_until(entry.item.dv_rise + 3300.0, "AL status read done");
      mcu.read(16'h0210, value);
      set_after.push_back(value[3]);
    end
    foreach (entries[k])
      wait_sent(entries[k].item);
    #(1000.0);
    board.match_loose();
    pattern = "";
    foreach (entries[k])
      if (!entries[k].intact) begin
        pattern = {pattern, "m"};
        fail($sformatf("APRD %0d of AL status from rx%0d against an MCU write returned neither %04h nor %04h whole",
                       k, k % 4, 16'h0101 * (2 * k + 1), 16'h0101 * (2 * k + 2)));
      end else begin
        pattern = {pattern, entries[k].chosen == 0 ? "o" : "n"};
        if (set_after[k] != (entries[k].chosen == 0))
          fail($sformatf("ECAT event bit 3 is %0d after APRD %0d of AL status returned the %s value", set_after[k], k,
                         entries[k].chosen == 0 ? "old" : "new"));
      end
    note($sformatf("APRDs of AL status against MCU writes three cycles later each: %s", pattern));
    if (pattern[0] != "n" || pattern[pattern.len() - 1] != "o")
      fail($sformatf("bench: the MCU writes did not span the AL status read (%s)", pattern));

    entries.delete();
    set_after.delete();
    for (int k = 0; k < 6; k++) begin
      datagram list[$];
      datagram replies[$];
      datagram read;
      candidate entry;
      logic [63:0] stamps[2];
      latch_in[0] = 1'b0;
      repeat (10)
        @(posedge clk_core);
      peek_stamp(16'h09B0, stamps[0]);
      read = new(8'd1, 16'h0000, 16'h09B0, 8);
      read.index = 8'(k);
      list.push_back(read);
      replies.push_back(read_reply(read, stamps[0]));
      offer_replies(k % 4, list, replies, entry);
      entries.push_back(entry);
      wait_until(entry.item.dv_rise + 2700.0 + 13.0 * core_period * k, "latch edge against the stamp read");
      latch_in[0] = 1'b1;
      repeat (10)
        @(posedge clk_core);
      peek_stamp(16'h09B0, stamps[1]);
      replies[0] = read_reply(read, stamps[1]);
      entry.outputs.push_back(ecat_frame(replies, 8'(k % 4)));
      wait_until(entry.item.dv_rise + 3800.0, "stamp read done");
      mcu.read(16'h09AC, value, 4'b1100);
      set_after.push_back(value[16]);
    end
    foreach (entries[k])
      wait_sent(entries[k].item);
    #(1000.0);
    board.match_loose();
    pattern = "";
    foreach (entries[k])
      if (!entries[k].intact) begin
        pattern = {pattern, "m"};
        fail($sformatf("APRD %0d of the latch0 rising stamp from rx%0d against an edge returned neither stamp whole",
                       k, k % 4));
      end else begin
        pattern = {pattern, entries[k].chosen == 0 ? "o" : "n"};
        if (set_after[k] != (entries[k].chosen == 0))
          fail($sformatf("latch0 status bit 0 is %0d after APRD %0d of the rising stamp returned the %s stamp",
                         set_after[k], k, entries[k].chosen == 0 ? "old" : "new"));
      end
    note($sformatf("APRDs of the latch0 rising stamp against edges 13 cycles later each: %s", pattern));
    if (pattern[0] != "n" || pattern[pattern.len() - 1] != "o")
      fail($sformatf("bench: the latch edges did not span the stamp read (%s)", pattern));

    // The MCU reads the low word, an edge comes, and the MCU reads the high word. System time
    // is moved so that its low word wraps between the two edges, and the high word must still
    // be that of the first stamp.
    begin
      logic [31:0] offset_words[2];
      logic [63:0] offset;
      longint now;
      realtime asked;
      realtime answered;
      logic [63:0] first;
      logic [63:0] second;
      logic [31:0] low;
      logic [31:0] high;
      mcu.read(16'h0920, offset_words[0]);
      mcu.read(16'h0924, offset_words[1]);
      read_time(16'h0910, now, asked, answered);
      offset = {offset_words[1], offset_words[0]} + 64'(32'hFFFF_FFFF - now[31:0] - 32'd3000);
      mcu.write(16'h0920, offset[31:0]);
      mcu.write(16'h0924, offset[63:32]);
      raise_latch0();
      peek_stamp(16'h09B0, first);
      mcu.read(16'h09B0, low);
      latch_in[0] = 1'b0;
      #(3000.0);
      latch_in[0] = 1'b1;
      repeat (10)
        @(posedge clk_core);
      mcu.read(16'h09B4, high);
      mcu.read(16'h09AC, value, 4'b1100);
      peek_stamp(16'h09B0, second);
      if (second[63:32] != first[63:32] + 32'd1)
        fail($sformatf("bench: stamps %016h and %016h do not straddle a wrap of the low word", first, second));
      if ({high, low} != first)
        fail($sformatf("MCU read %08h_%08h from the latch0 rising stamp, low word first, across an edge; the stamp was %016h, then %016h",
                       high, low, first, second));
      if (!value[16])
        fail($sformatf("latch0 status %02h after an edge that came between the MCU's reads of the low and high word",
                       value[23:16]));
      mcu.write(16'h0920, offset_words[0]);
      mcu.write(16'h0924, offset_words[1]);
      calibrate();
    end
  endtask

  // Both latch inputs high before, through and after rst_core_n: no edge, no status, stamps 0
  task automatic latch_held_through_reset();
    logic [31:0] value;
    logic [63:0] stamp;
    realtime fall;
    realtime rise;
    longint stamps[4];
    string names[4];
    bit ok;
    names = '{"latch0 rising", "latch0 falling", "latch1 rising", "latch1 falling"};
    settle(ok);
    latch_in = 2'b11;
    repeat (10)
      @(posedge clk_core);
    rst_core_n = 1'b0;
    #(1000.0);
    rst_core_n = 1'b1;
    repeat (30)
      @(posedge clk_core);
    mcu.read(16'h09AC, value, 4'b1100);
    if (value[31:16] != 16'h0000)
      fail($sformatf("latch status %02h %02h with both inputs held high through rst_core_n", value[23:16],
                     value[31:24]));
    mcu.read(16'h0220, value);
    if (value[2])
      fail($sformatf("AL event request %08h with both latch inputs held high through rst_core_n", value));
    for (int s = 0; s < 4; s++) begin
      peek_stamp(16'h09B0 + 16'(8 * s), stamp);
      if (stamp != 64'd0)
        fail($sformatf("stamp 0x%04h is %016h with both latch inputs held high through rst_core_n",
                       16'h09B0 + 16'(8 * s), stamp));
    end

    // Edges after it are stamped, and each stamp's read clears its own status bit only
    open_all();
    calibrate();
    fall = $realtime;
    latch_in = 2'b00;
    repeat (10)
      @(posedge clk_core);
    rise = $realtime;
    latch_in = 2'b11;
    repeat (10)
      @(posedge clk_core);
    mcu.read(16'h09AC, value, 4'b1100);
    if (value[31:16] != 16'h0303)
      fail($sformatf("latch status %02h %02h after the first edges since rst_core_n", value[23:16], value[31:24]));
    for (int s = 0; s < 4; s++) begin
      logic [3:0] left;
      check_stamp(names[s], 16'h09B0 + 16'(8 * s), s % 2 == 0 ? rise : fall, stamps[s]);
      left = 4'b1110 << s;
      mcu.read(16'h09AC, value, 4'b1100);
      if ({value[25:24], value[17:16]} != left)
        fail($sformatf("latch status %02h %02h after the MCU read the %s stamp", value[23:16], value[31:24], names[s]));
    end
  endtask

  // Mailbox SMs and DC registers by the MCU, then DC registers by datagram from every port
  task automatic check_register_file();
    logic [15:0] addresses[7];
    logic [3:0] enables[7];
    logic [31:0] values[7];
    addresses = '{16'h0928, 16'h0930, 16'h0980, 16'h0990, 16'h0994, 16'h09A0, 16'h09A4};
    enables = '{4'b1111, 4'b0011, 4'b1100, 4'b1111, 4'b1111, 4'b1111, 4'b1111};
    check_register(16'h0800, 32'h0400_3000, 32'hFFFF_FFFF);
    check_register(16'h0804, 32'h0000_0026, 32'hFFFF_FFFF);
    check_register(16'h0808, 32'h0400_3400, 32'hFFFF_FFFF);
    check_register(16'h080C, 32'h0000_0022, 32'hFFFF_FFFF);
    check_register(16'h0A00, 32'h0000_0000, 32'hFFFF_FFFF);
    for (int i = 0; i < 7; i++) begin
      logic [31:0] mask;
      values[i] = {$urandom()};
      mcu.write(addresses[i], values[i], enables[i]);
      for (int k = 0; k < 4; k++)
        mask[8*k +: 8] = {8{enables[i][k]}};
      values[i] &= mask;
    end
    for (int i = 0; i < 7; i++)
      check_register(addresses[i], values[i], 32'hFFFF_FFFF);

    open_all();
    for (int p = 0; p < 4; p++) begin
      datagram list[$];
      datagram write;
      datagram read;
      candidate entry;
      bytes_t outputs[$];
      logic [31:0] delay;
      delay = {$urandom()};
      write = new(8'd5, board.station, 16'h0928, 4);
      for (int k = 0; k < 4; k++)
        write.data[k] = delay[8*k +: 8];
      read = new(8'd4, board.station, 16'h0928, 4);
      list.push_back(write);
      list.push_back(read);
      for (int k = 0; k < 4; k++)
        board.register_bytes[16'h0928 + k] = delay[8*k +: 8];
      outputs.push_back(board.node_frame(list, p));
      offer(p, ecat_frame(list, 8'(p)), outputs, 1 << board.route(p, board.open_ports), 0, entry);
      wait_sent(entry.item);
      #(1000.0);
      check_register(16'h0928, delay, 32'hFFFF_FFFF);

      // A read alone must leave it
      list.delete();
      list.push_back(read);
      outputs.delete();
      outputs.push_back(board.node_frame(list, p));
      offer(p, ecat_frame(list, 8'(p)), outputs, 1 << board.route(p, board.open_ports), 0, entry);
      wait_sent(entry.item);
      #(1000.0);
      check_register(16'h0928, delay, 32'hFFFF_FFFF);
    end
  endtask

  // Drift compare by datagram, then the rate of system time with a speed counter start of 4:
  // one cycle in four counts 13 ns (ahead) or 11 ns (behind)
  task automatic check_drift(bit ahead);
    datagram list[$];
    datagram write;
    candidate entry;
    bytes_t outputs[$];
    longint now;
    realtime asked;
    realtime answered;
    logic [31:0] target;
    logic [31:0] value;
    logic [31:0] first_low;
    realtime first_time;
    real extra;
    mcu.write(16'h0928, 32'h0000_0000);
    mcu.write(16'h0930, 32'h0000_0004, 4'b0011);
    read_time(16'h0910, now, asked, answered);
    target = ahead ? now[31:0] + 32'd1_000_000 : now[31:0] - 32'd1_000_000;
    write = new(8'd5, board.station, 16'h0910, 4);
    for (int k = 0; k < 4; k++)
      write.data[k] = target[8*k +: 8];
    list.push_back(write);
    outputs.push_back(board.node_frame(list, 0));
    offer(0, ecat_frame(list, 8'd0), outputs, 1 << board.route(0, board.open_ports), 0, entry);
    wait_sent(entry.item);
    #(1000.0);

    mcu.read(16'h092C, value);
    if (value[31] != !ahead || value[30:0] > 31'd1_030_000 || value[30:0] < 31'd970_000)
      fail($sformatf("system time difference %08h after a drift compare %0s by 1,000,000 ns",
                     value, ahead ? "ahead" : "behind"));
    mcu.read(16'h0910, first_low);
    first_time = $realtime;
    #(12000.0);
    mcu.read(16'h0910, value);
    extra = real'(int'(value - first_low)) - time_rate * ($realtime - first_time);
    note($sformatf("system time ran %0.1f ns off bench time in %0.1f ns after a drift compare %0s",
                   extra, $realtime - first_time, ahead ? "ahead" : "behind"));
    if ((ahead && (extra < 200.0 || extra > 300.0)) || (!ahead && (extra > -200.0 || extra < -300.0)))
      fail($sformatf("system time ran %0.1f ns off bench time in 12 us, expected %s250 with a speed counter start of 4",
                     extra, ahead ? "" : "-"));
  endtask

  // Receive times: a write of 0x0900 from rx1 takes rx1's SOF time, and each other port then
  // takes the SOF time of its next frame only. SOF times sit a fixed delay after RX_DV rises,
  // to within a cycle of clock phase.
  task automatic check_receive_times();
    datagram list[$];
    datagram latch;
    candidate entries[4];
    candidate again;
    bytes_t outputs[$];
    logic [31:0] times[4];
    logic [31:0] unit_low;
    logic [31:0] unit_high;
    logic [31:0] now_high;
    real lag[4];
    real lag_min;
    real lag_max;
    int order[3];

    calibrate();
    latch = new(8'd5, board.station, 16'h0900, 1);
    latch.data[0] = 8'h5A;
    list.push_back(latch);
    outputs.push_back(board.node_frame(list, 1));
    offer(1, ecat_frame(list, 8'd1), outputs, 1 << board.route(1, board.open_ports), 0, entries[1]);
    entries[1].list = list;
    wait_sent(entries[1].item);
    #(1000.0);

    order = '{2, 0, 3};
    foreach (order[i]) begin
      bytes_t frame;
      bytes_t plain[$];
      frame = plain_frame(64, order[i], sends[order[i]].size());
      plain.push_back(frame);
      offer(order[i], frame, plain, 1 << board.route(order[i], board.open_ports), 0, entries[order[i]]);
      wait_sent(entries[order[i]].item);
      #(1000.0);
    end

    // A second frame on rx0 leaves its time
    begin
      bytes_t frame;
      bytes_t plain[$];
      frame = plain_frame(64, 0, sends[0].size());
      plain.push_back(frame);
      offer(0, frame, plain, 1 << board.route(0, board.open_ports), 0, again);
      wait_sent(again.item);
      #(1000.0);
    end

    for (int p = 0; p < 4; p++)
      mcu.read(16'h0900 + 16'(4 * p), times[p]);
    mcu.read(16'h0918, unit_low);
    mcu.read(16'h091C, unit_high);
    mcu.read(16'h0914, now_high);
    if (unit_low != times[1] || unit_high != now_high)
      fail($sformatf("receive time of the processing unit %08h_%08h, expected %08h_%08h from rx1",
                     unit_high, unit_low, now_high, times[1]));

    lag_min = 1.0e9;
    lag_max = -1.0e9;
    for (int p = 0; p < 4; p++) begin
      lag[p] = real'(times[p]) - time_rate * entries[p].item.dv_rise - (offset_low + offset_high) / 2.0;
      if (lag[p] < lag_min)
        lag_min = lag[p];
      if (lag[p] > lag_max)
        lag_max = lag[p];
    end
    note($sformatf("receive times minus RX_DV rise: %0.1f %0.1f %0.1f %0.1f ns", lag[0], lag[1], lag[2], lag[3]));
    if (lag_max - lag_min > 24.0 || lag_min < 0.0 || lag_max > 600.0)
      fail($sformatf("receive times lie %0.1f to %0.1f ns after RX_DV rose, not one fixed delay", lag_min, lag_max));
  endtask

  // A datagram reads a latch stamp, which clears its status bit, and writes the start time.
  // MCU reads with no byte enabled leave the status alone.
  task automatic check_datagram_time_access();
    datagram list[$];
    datagram read;
    datagram write;
    candidate entry;
    bytes_t outputs[$];
    logic [31:0] value;
    logic [31:0] stamp_low;
    logic [31:0] stamp_high;
    logic [63:0] start;

    latch_in[0] = 1'b1;
    repeat (10)
      @(posedge clk_core);
    mcu.read(16'h09B0, stamp_low, 4'b0000);
    mcu.read(16'h09B4, stamp_high, 4'b0000);
    mcu.read(16'h09AC, value, 4'b1100);
    if (value[23:16] != 8'h01)
      fail($sformatf("latch0 status %02h after a rising edge and stamp reads with no byte enabled", value[23:16]));

    read = new(8'd4, board.station, 16'h09B0, 8);
    list.push_back(read);
    for (int k = 0; k < 4; k++) begin
      board.register_bytes[16'h09B0 + k] = stamp_low[8*k +: 8];
      board.register_bytes[16'h09B4 + k] = stamp_high[8*k +: 8];
    end
    outputs.push_back(board.node_frame(list, 0));
    offer(0, ecat_frame(list, 8'd0), outputs, 1 << board.route(0, board.open_ports), 0, entry);
    entry.list = list;
    wait_sent(entry.item);
    #(1000.0);
    mcu.read(16'h09AC, value, 4'b1100);
    if (value[23:16] != 8'h00)
      fail($sformatf("latch0 status %02h after a datagram read its rising stamp", value[23:16]));
    latch_in[0] = 1'b0;
    repeat (10)
      @(posedge clk_core);
    mcu.read(16'h09B8, value);

    start = {$urandom(), $urandom()};
    write = new(8'd5, board.station, 16'h0990, 8);
    for (int k = 0; k < 8; k++)
      write.data[k] = start[8*k +: 8];
    list.delete();
    list.push_back(write);
    outputs.delete();
    outputs.push_back(board.node_frame(list, 3));
    offer(3, ecat_frame(list, 8'd3), outputs, 1 << board.route(3, board.open_ports), 0, entry);
    entry.list = list;
    wait_sent(entry.item);
    #(1000.0);
    check_register(16'h0990, start[31:0], 32'hFFFF_FFFF);
    check_register(16'h0994, start[63:32], 32'hFFFF_FFFF);
  endtask

  // One 1,518-byte frame per port, first with the transmit clock faster than every receive
  // clock by 200 ppm, then slower; receive phases 10 ns apart across the ports
  task automatic long_frame_clocks(int round);
    for (int p = 0; p < 4; p++) begin
      rx_ppm[p] = round == 0 ? -100.0 : 100.0;
      rx_shift[p] = 10.0 * p + 5.0 * round + $urandom_range(0, 199) / 100.0;
    end
    tx_ppm = round == 0 ? 100.0 : -100.0;
    note($sformatf("round %0d: rx_clk %0.0f ppm, tx_clk %0.0f ppm", round, rx_ppm[0], tx_ppm));
  endtask

  // Second contention round with every receive clock at +100 ppm, the shortest byte spacing the
  // ports allow, and receive phases 3 ns apart across a clk_core cycle. The RTL assertions check
  // that logical bytes stay five cycles apart and that no byte enters cycle 4 behind a waiting read.
  real saved_ppm[4];

  task automatic contention_clocks(int round);
    for (int p = 0; p < 4; p++) begin
      if (round == 0)
        saved_ppm[p] = rx_ppm[p];
      rx_ppm[p] = round == 1 ? 100.0 : saved_ppm[p];
      if (round == 1)
        rx_shift[p] = 3.0 * p + $urandom_range(0, 299) / 100.0;
    end
    if (round == 1)
      note("round 1: every rx_clk at +100 ppm");
  endtask

  task automatic finish_own();
    bit ok;
    settle(ok);
    board.check_candidates();
  endtask

  // Runs: the case script, then the run's own part. Each own part is a process of its own,
  // because one coroutine that holds every run takes Verilator minutes to compile.
  int own_part = 0;
  bit own_done = 0;

  task automatic run_test();
    spread_clocks();
    start_ports();
    clocks_on = 1;
    reset_all();
    if (test == "line")
      board.check_latency = 0;
    if (test != "resets" && test != "dc")
      for (int round = 0; round < (test == "long_frame" || test == "contention" ? 2 : 1); round++) begin
        if (test == "long_frame")
          long_frame_clocks(round);
        if (test == "contention")
          contention_clocks(round);
        if (round > 0)
          reset_all();
        script_go = 1;
        wait (!script_go);
      end
    if (test == "workload")
      board.print_figures();
    if (test == "contention") begin
      board.check_spread();
      contention_clocks(0);
    end

    own_done = 0;
    case (test)
      "resets": own_part = 1;
      "mailbox": own_part = 2;
      "loop": own_part = 3;
      "overlong": own_part = 4;
      "dc": own_part = 5;
      "errors": own_part = 6;
      "contention": own_part = 7;
      default: own_done = 1;
    endcase
    wait (own_done);
    if (!strict_order)
      check_underruns();
  endtask

  bit script_go = 0;

  initial begin
    bit ended;
    script_go = 0;
    forever begin
      wait (script_go);
      run_script(test, ended);
      finish_script(ended);
      script_go = 0;
    end
  end

  initial begin
    wait (own_part == 1);
    run_resets();
    own_done = 1;
  end

  initial begin
    wait (own_part == 2);
    run_mailbox_resets();
    own_done = 1;
  end

  initial begin
    wait (own_part == 3);
    run_loop_changes();
    own_done = 1;
  end

  initial begin
    wait (own_part == 4);
    run_overlong_hold();
    own_done = 1;
  end

  initial begin
    wait (own_part == 5);
    run_dc();
    own_done = 1;
  end

  initial begin
    wait (own_part == 6);
    run_frame_cases();
    own_done = 1;
  end

  initial begin
    wait (own_part == 7);
    run_forwarding_cases();
    own_done = 1;
  end

  task automatic finish_script(bit ended);
    bit ok;
    if (ended) begin
      settle(ok);
      board.check_unexpected("end of case");
    end
    check_underruns();
  endtask

  initial begin
    real period;
    core_period = 12.0;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    tx_ppm = 0.0;
    tx_phase = 3.0;
    loop_mask = 4'b0000;
    phase = 0;
    strict_order = 1;
    underrun_expected = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    latch_in = 2'b00;
    rst_core_n = 1'b0;
    rst_rx_n = 4'b0000;
    rst_tx_n = 1'b0;
    board = new;
    own_part = 0;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns", test, seed, core_period));
    run_test();
    finish_run();
  end

endmodule
