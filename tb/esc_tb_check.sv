`timescale 1ns/1ps

// Frame checkers of the esc testbench
package esc_tb_check;
  import esc_tb_pkg::*;

  class scoreboard;

    // Case frames per transmit port
    expect_item expected[4][$];
    bit check_latency = 1;
    int unexpected_allowed = 0;

    // Latency and phase 1 figures
    realtime spread_max[4];
    realtime spread_min[4];
    int matched[4];
    realtime latency_max[4];
    realtime latency_min[4];
    realtime first_rise[4];
    realtime last_rise[4];
    int intact[4];

    // Own frames and disturbances
    candidate candidates[$];
    realtime disturb_from[$];
    realtime disturb_to[$];
    string disturb_name[$];
    int reset_pin[$];
    realtime reset_from[$];
    realtime reset_to[$];
    realtime open_end = 1.0e12;
    int bad_frames = 0;

    // Node state for own frames
    logic [15:0] station;
    logic [3:0] enables;
    logic [3:0] open_ports;
    logic [31:0] memory [0:63];
    logic [31:0] read_box [0:255];
    logic [7:0] register_bytes [int];
    bit read_full;
    bit write_empty;
    realtime open_time[$];
    logic [3:0] open_mask[$];

    function new();
      for (int p = 0; p < 4; p++) begin
        matched[p] = 0;
        intact[p] = 0;
      end
      station = 16'h0000;
      enables = 4'h1;
      open_ports = 4'h0;
      read_full = 0;
      write_empty = 1;
    endfunction

    // Case frames in order
    function void match_frames();
      for (int p = 0; p < 4; p++)
        while (tx_seen[p].size() > 0 && expected[p].size() > 0)
          compare_frame(tx_seen[p].pop_front(), expected[p].pop_front());
    endfunction

    function void compare_frame(tx_record seen, expect_item want);
      int bad;
      realtime latency;
      bad = -1;
      if (seen.odd)
        bad = seen.data.size();
      else if (seen.data.size() != want.bytes.size())
        bad = seen.data.size() < want.bytes.size() ? seen.data.size() : want.bytes.size();
      else
        for (int i = 0; i < want.bytes.size() && bad < 0; i++)
          if (want.bytes[i] <= 255 && seen.data[i] != want.bytes[i][7:0])
            bad = i;
      if (bad < 0 && want.fcs_mode != 0 && !fcs_matches(seen.data, want.fcs_mode))
        bad = seen.data.size() - 4;

      if (bad >= 0) begin
        fail($sformatf("tx%0d: frame of %0d bytes%s from rx%0d send %0d differs from the model (%0d bytes) at byte %0d: %s",
                       seen.port, seen.data.size(), odd_text(seen.odd), want.source_port,
                       want.source_index, want.bytes.size(), bad, describe(seen.data, want.bytes, bad)));
        return;
      end

      if (want.source_index >= sends[want.source_port].size()) begin
        fail($sformatf("tx%0d: source send %0d of rx%0d does not exist", seen.port, want.source_index,
                       want.source_port));
        return;
      end
      latency = seen.en_rise - sends[want.source_port][want.source_index].dv_rise;
      if (check_latency && latency > 600.0
          && !early(want.source_port, sends[want.source_port][want.source_index].dv_rise))
        fail($sformatf("tx%0d: latency %0.1f ns from rx%0d send %0d exceeds 600 ns",
                       seen.port, latency, want.source_port, want.source_index));
      if (matched[seen.port] == 0 || latency > spread_max[seen.port])
        spread_max[seen.port] = latency;
      if (matched[seen.port] == 0 || latency < spread_min[seen.port])
        spread_min[seen.port] = latency;
      matched[seen.port]++;
      if (want.phase_one) begin
        if (intact[seen.port] == 0) begin
          first_rise[seen.port] = seen.en_rise;
          latency_max[seen.port] = latency;
          latency_min[seen.port] = latency;
        end
        if (latency > latency_max[seen.port])
          latency_max[seen.port] = latency;
        if (latency < latency_min[seen.port])
          latency_min[seen.port] = latency;
        last_rise[seen.port] = seen.en_rise;
        intact[seen.port]++;
      end
    endfunction

    function string leading(bytes_t data);
      string text;
      text = "";
      for (int i = 0; i < data.size() && i < 24; i++)
        text = {text, $sformatf(" %02h", data[i])};
      return text;
    endfunction

    function string odd_text(bit odd);
      if (odd)
        return " and a nibble";
      return "";
    endfunction

    function string describe(bytes_t seen, int want[$], int at);
      string text;
      text = "seen";
      for (int i = at; i < at + 8 && i < seen.size(); i++)
        text = {text, $sformatf(" %02h", seen[i])};
      text = {text, ", expected"};
      for (int i = at; i < at + 8 && i < want.size(); i++)
        text = {text, want[i] > 255 ? " ??" : $sformatf(" %02h", want[i])};
      return text;
    endfunction

    // Unexpected frames
    function void check_unexpected(string where);
      match_frames();
      for (int p = 0; p < 4; p++)
        while (tx_seen[p].size() > 0) begin
          tx_record seen;
          seen = tx_seen[p].pop_front();
          if (unexpected_allowed > 0)
            unexpected_allowed--;
          else
            fail($sformatf("tx%0d: unexpected frame of %0d bytes at %0.1f ns (%s)",
                           p, seen.data.size(), seen.en_rise, where));
        end
    endfunction

    function bit expecting();
      for (int p = 0; p < 4; p++)
        if (expected[p].size() > 0)
          return 1;
      return 0;
    endfunction

    function void report_missing();
      for (int p = 0; p < 4; p++)
        if (expected[p].size() > 0)
          fail($sformatf("tx%0d: %0d expected frames never came, first from rx%0d send %0d",
                         p, expected[p].size(), expected[p][0].source_port, expected[p][0].source_index));
    endfunction

    function void clear();
      for (int p = 0; p < 4; p++) begin
        expected[p].delete();
        tx_seen[p].delete();
        sends[p].delete();
      end
    endfunction

    // Latency spread per port
    function void check_spread();
      for (int p = 0; p < 4; p++)
        if (matched[p] > 0) begin
          note($sformatf("tx%0d: %0d frames, latency %0.1f to %0.1f ns", p, matched[p], spread_min[p], spread_max[p]));
          if (spread_max[p] - spread_min[p] > 60.0)
            fail($sformatf("tx%0d: latency spread %0.1f ns is above 60", p, spread_max[p] - spread_min[p]));
        end
    endfunction

    function void print_figures();
      real rate;
      real rate_min;
      realtime worst;
      realtime best;
      realtime spread;
      rate_min = 1.0e9;
      worst = 0.0;
      best = 1.0e6;
      spread = 0.0;
      for (int p = 0; p < 4; p++) begin
        if (intact[p] < 2) begin
          fail($sformatf("tx%0d: %0d intact phase 1 frames, too few for a rate", p, intact[p]));
          rate = 0.0;
        end else
          rate = 8.0 * 84.0 * (intact[p] - 1) / (last_rise[p] - first_rise[p]) * 1000.0;
        note($sformatf("tx%0d: %0d frames, %0.3f Mb/s, latency %0.1f to %0.1f ns",
                       p, intact[p], rate, latency_min[p], latency_max[p]));
        if (rate < rate_min)
          rate_min = rate;
        if (intact[p] > 0 && latency_max[p] > worst)
          worst = latency_max[p];
        if (intact[p] > 0 && latency_min[p] < best)
          best = latency_min[p];
        if (intact[p] > 0 && latency_max[p] - latency_min[p] > spread)
          spread = latency_max[p] - latency_min[p];
      end
      $display("FIGURE forward_mbps %0.3f", rate_min);
      $display("FIGURE latency_max_ns %0.1f", worst);
      $display("FIGURE latency_spread_ns %0.1f", spread);
      if (rate_min < 99.9)
        fail($sformatf("forwarding rate %0.3f Mb/s is below 99.9", rate_min));
      if (worst > 600.0)
        fail($sformatf("latency %0.1f ns is above 600", worst));
      // The simulation has no clock-to-out, so the interface's 478 to 574 ns at the pins, with
      // 2 to 20 ns of it, leave 476 to 554 ns here whatever the input delay
      if (worst > 554.1 || best < 475.9)
        fail($sformatf("latency %0.1f to %0.1f ns is outside 476 to 554 ns (478 to 574 ns at the pins)", best, worst));
      if (spread > 60.0)
        fail($sformatf("latency spread %0.1f ns is above 60", spread));
    endfunction

    // Loop changes, stalls, over-long frames
    function void disturbance(string name, realtime from, realtime to);
      disturb_from.push_back(from);
      disturb_to.push_back(to);
      disturb_name.push_back(name);
    endfunction

    function bit disturbed(realtime from, realtime to);
      foreach (disturb_from[i])
        if (disturb_from[i] <= to && disturb_to[i] >= from)
          return 1;
      return 0;
    endfunction

    // Reset pins as seen: 0 to 3 rst_rxN_n, 4 rst_tx_n, 5 rst_core_n
    function void reset_asserted(int pin, realtime at);
      reset_pin.push_back(pin);
      reset_from.push_back(at);
      reset_to.push_back(open_end);
    endfunction

    function void reset_released(int pin, realtime at);
      for (int i = reset_pin.size() - 1; i >= 0; i--)
        if (reset_pin[i] == pin) begin
          if (reset_to[i] == open_end) begin
            reset_to[i] = at;
            return;
          end
          break;
        end
      reset_pin.push_back(pin);
      reset_from.push_back(0.0);
      reset_to.push_back(at);
    endfunction

    function string pin_name(int pin);
      if (pin < 4)
        return $sformatf("rst_rx%0d_n", pin);
      return pin == 4 ? "rst_tx_n" : "rst_core_n";
    endfunction

    function bit affects(int i, int port);
      return reset_pin[i] >= 4 || reset_pin[i] == port;
    endfunction

    // RX_DV rose less than 400 ns after the release of a reset of its port. Times are on a
    // 1 ps grid, so a frame placed exactly 400 ns after a release is not early.
    function bit early(int port, realtime rise);
      foreach (reset_pin[i])
        if (affects(i, port) && rise >= reset_to[i] && rise - reset_to[i] < 399.9995)
          return 1;
      return 0;
    endfunction

    function realtime fall_of(candidate entry);
      return entry.item.dv_fall < 0.0 ? open_end : entry.item.dv_fall;
    endfunction

    // Inside the block when the reset came
    function bit in_flight(int i, candidate entry);
      return entry.item.dv_rise < reset_from[i] && reset_from[i] <= fall_of(entry) + 1000.0;
    endfunction

    // May be missing on TXD
    function bit excused(candidate entry);
      foreach (reset_pin[i])
        if (affects(i, entry.source_port) && (in_flight(i, entry)
            || (entry.item.dv_rise >= reset_from[i] && entry.item.dv_rise < reset_to[i])))
          return 1;
      return early(entry.source_port, entry.item.dv_rise)
             || disturbed(entry.item.dv_rise, fall_of(entry) + 1000.0);
    endfunction

    // Why a frame seen whole on TXD must not be there, or an empty string
    function string whole_fault(candidate entry, tx_record seen);
      realtime rise;
      rise = entry.item.dv_rise;
      foreach (reset_pin[i]) begin
        if (!affects(i, entry.source_port))
          continue;
        // The receive MAC runs on through rst_core_n, and its release is resolved a few
        // clock edges later, so a frame rising in its last 100 ns may still pass
        if (reset_pin[i] < 4 && rise >= reset_from[i] && rise < reset_to[i])
          return $sformatf("its RX_DV rose during %s", pin_name(reset_pin[i]));
        if (reset_pin[i] == 5 && rise >= reset_from[i] && rise < reset_to[i] - 100.0)
          return $sformatf("its RX_DV rose during rst_core_n, %0.1f ns before the release", reset_to[i] - rise);
        if (reset_pin[i] < 4 && rise < reset_from[i] && reset_from[i] < fall_of(entry))
          return $sformatf("%s came while it was being received", pin_name(reset_pin[i]));
        if (reset_pin[i] == 4 && rise < reset_from[i] && seen.en_fall > reset_from[i] + 41.0)
          return "it was inside the block at rst_tx_n";
        if (reset_pin[i] == 5 && rise < reset_from[i] && seen.en_fall > reset_from[i] + 161.0)
          return "it was inside the block at rst_core_n";
      end
      return "";
    endfunction

    // A cut or bad-FCS frame is allowed only for a frame in flight at a reset of its port, cut
    // the way that reset cuts; anything else on TXD after a reset predates it or is spliced
    function bit cut_allowed(candidate entry, tx_record seen, bit bad);
      foreach (reset_pin[i]) begin
        if (!affects(i, entry.source_port) || !in_flight(i, entry))
          continue;
        case (reset_pin[i])
          0, 1, 2, 3:
            if (bad && seen.en_fall > reset_from[i])
              return 1;
          4:
            if (seen.en_rise < reset_from[i] && seen.en_fall >= reset_from[i] && seen.en_fall <= reset_from[i] + 41.0)
              return 1;
          default:
            if (seen.en_rise < reset_from[i] + 121.0 && seen.en_fall >= reset_from[i]
                && seen.en_fall <= reset_from[i] + 161.0)
              return 1;
        endcase
      end
      return disturbed(seen.en_rise - 3000.0, seen.en_fall + 1000.0);
    endfunction

    function bit any_reset_near(realtime from, realtime to);
      foreach (reset_pin[i])
        if (reset_from[i] <= to && reset_to[i] + 1000.0 >= from)
          return 1;
      return disturbed(from, to);
    endfunction

    // Loop state history and routes
    function void loop_state(logic [3:0] open, realtime from);
      open_ports = open;
      open_time.push_back(from);
      open_mask.push_back(open);
    endfunction

    function int routes_near(int port, realtime start);
      int mask;
      logic [3:0] open;
      mask = 0;
      open = 4'hF;
      foreach (open_time[i]) begin
        if (open_time[i] <= start - 1500.0)
          open = open_mask[i];
        else if (open_time[i] <= start + 1500.0) begin
          if (route(port, open) >= 0)
            mask |= 1 << route(port, open);
          open = open_mask[i];
        end
      end
      if (route(port, open) >= 0)
        mask |= 1 << route(port, open);
      return mask;
    endfunction

    // Next open port after N
    function int route(int port, logic [3:0] open);
      if (!open[port])
        return -1;
      for (int k = 1; k <= 4; k++)
        if (open[(port + k) % 4])
          return (port + k) % 4;
      return -1;
    endfunction

    function int ports_now(int port);
      int target;
      if (open_time.size() > 0)
        return -1;
      target = route(port, open_ports);
      return target < 0 ? 0 : 1 << target;
    endfunction

    // Mailbox ownership of one frame, write mailbox first. The frame takes a free mailbox
    // with a datagram that starts at its first byte, and a datagram that reaches the last
    // byte freezes it for the rest of the frame. Other threads' frames are not modelled: the
    // bench offers a mailbox frame only when no earlier one can still own that mailbox.
    bit box_owned[2];
    bit box_settling[2];

    function bit mailbox_taken(int box, datagram d);
      int base;
      base = box == 0 ? 'h3000 : 'h3400;
      if (box_settling[box] || d.data.size() == 0 || !(box == 0 ? write_empty : read_full))
        return 0;
      if (d.offset == base)
        box_owned[box] = 1;
      if (!box_owned[box])
        return 0;
      if (d.offset + d.data.size() == base + 'h400)
        box_settling[box] = 1;
      return 1;
    endfunction

    // BRD, BWR, FPRD and FPWR results
    function datagram node_result(datagram d, int port);
      datagram out;
      out = d.copy();
      if (!enables[port])
        return out;
      case (d.command)
        8'd7, 8'd8: begin
          out.position = d.position + 1;
          if (d.command == 8'd7 && d.offset == 16'h0000) begin
            out.data[0] = d.data[0] | 8'hE5;
            if (d.data.size() > 1)
              out.data[1] = d.data[1] | 8'h01;
            out.counter = d.counter + 1;
          end
          if (d.command == 8'd8 && d.offset == 16'h0100)
            out.counter = d.counter + 1;
        end
        8'd4: begin
          if (d.position == station && d.offset >= 16'h1000 && d.offset + d.data.size() <= 16'h1100) begin
            for (int i = 0; i < d.data.size(); i++) begin
              int address;
              address = d.offset - 16'h1000 + i;
              out.data[i] = memory[address / 4][8 * (address % 4) +: 8];
            end
            out.counter = d.counter + 1;
          end
          if (d.position == station && d.offset + d.data.size() <= 16'h1000) begin
            for (int i = 0; i < d.data.size(); i++)
              if (register_bytes.exists(d.offset + i))
                out.data[i] = register_bytes[d.offset + i];
            out.counter = d.counter + 1;
          end
          if (d.position == station && d.offset >= 16'h3400 && d.offset + d.data.size() <= 16'h3800
              && mailbox_taken(1, d)) begin
            for (int i = 0; i < d.data.size(); i++) begin
              int address;
              address = d.offset - 16'h3400 + i;
              out.data[i] = read_box[address / 4][8 * (address % 4) +: 8];
            end
            out.counter = d.counter + 1;
          end
        end
        8'd5:
          if (d.position == station && d.offset >= 16'h3000 && d.offset + d.data.size() <= 16'h3400
              && mailbox_taken(0, d))
            out.counter = d.counter + 1;
          else if (d.position == station && d.offset + d.data.size() <= 16'h1000)
            out.counter = d.counter + 1;
        default: ;
      endcase
      return out;
    endfunction

    function bytes_t node_frame(datagram list[$], int port);
      datagram results[$];
      for (int box = 0; box < 2; box++) begin
        box_owned[box] = 0;
        box_settling[box] = 0;
      end
      foreach (list[i])
        results.push_back(node_result(list[i], port));
      return ecat_frame(results, 8'(port));
    endfunction

    // Frames queued before a state change
    function void restate(realtime since);
      foreach (candidates[c]) begin
        candidate entry;
        entry = candidates[c];
        if (!entry.used && entry.list.size() > 0 && (entry.item.dv_rise < 0.0 || entry.item.dv_rise > since))
          entry.outputs.push_back(node_frame(entry.list, entry.source_port));
      end
    endfunction

    // Own frames: an unused candidate whole, or the start of one when cut or bad
    function void match_loose();
      for (int p = 0; p < 4; p++)
        while (tx_seen[p].size() > 0)
          classify(tx_seen[p].pop_front());
    endfunction

    function void classify(tx_record seen);
      int first;
      int length;
      bit good;
      bit bad;
      candidate found;
      candidate matched;
      first = payload_start(seen.data);
      good = seen.fcs_ok;
      bad = !seen.odd && fcs_matches(seen.data, 2);
      length = good || bad ? seen.data.size() - 4 : seen.data.size();
      found = null;
      matched = null;

      if (first >= 0 && first < 5)
        fail($sformatf("tx%0d: preamble of %0d bytes at %0.1f ns", seen.port, first - 1, seen.en_rise));
      for (int i = 0; i < first - 1; i++)
        if (seen.data[i] != 8'h55)
          fail($sformatf("tx%0d: preamble byte %02h at %0.1f ns", seen.port, seen.data[i], seen.en_rise));

      // A cut frame may start like several; it needs one that the resets allow to be cut
      foreach (candidates[c]) begin
        candidate entry;
        int equal;
        entry = candidates[c];
        if (entry.used || entry.item.dv_rise < 0.0 || entry.item.dv_rise > seen.en_rise)
          continue;
        equal = -1;
        foreach (entry.outputs[k])
          if (equal < 0 && first >= 0 && tail_equal(seen.data, first, length, entry.outputs[k], good))
            equal = k;
        if (equal < 0)
          continue;
        if (matched == null)
          matched = entry;
        if (good || (cut_allowed(entry, seen, bad) && latency_ok(entry, seen))) begin
          found = entry;
          if (good)
            found.chosen = equal;
          break;
        end
      end

      if (good) begin
        string fault;
        if (found == null) begin
          fail($sformatf("tx%0d: good frame of %0d bytes at %0.1f ns equals no expected frame",
                         seen.port, seen.data.size(), seen.en_rise));
          return;
        end
        if (found.ports < 0)
          found.ports = routes_near(found.source_port, found.item.dv_rise);
        if (!found.ports[seen.port])
          fail($sformatf("tx%0d: frame from rx%0d send %0d left on a port outside mask %04b",
                         seen.port, found.source_port, found.serial, found.ports[3:0]));
        if (first != payload_start(found.item.data) && !early(found.source_port, found.item.dv_rise))
          fail($sformatf("tx%0d: frame from rx%0d send %0d left with %0d preamble bytes, received with %0d",
                         seen.port, found.source_port, found.serial, first - 1, payload_start(found.item.data) - 1));
        fault = whole_fault(found, seen);
        if (fault != "")
          fail($sformatf("tx%0d: frame from rx%0d send %0d (RX_DV at %0.1f ns) left whole at %0.1f ns, but %s",
                         seen.port, found.source_port, found.serial, found.item.dv_rise, seen.en_rise, fault));
        if (!latency_ok(found, seen))
          fail($sformatf("tx%0d: latency %0.1f ns from rx%0d send %0d exceeds 600 ns",
                         seen.port, seen.en_rise - found.item.dv_rise, found.source_port, found.serial));
        else if (early(found.source_port, found.item.dv_rise))
          note($sformatf("tx%0d: latency %0.1f ns from rx%0d send %0d, which started within 400 ns of a reset",
                         seen.port, seen.en_rise - found.item.dv_rise, found.source_port, found.serial));
        found.used = 1;
        found.intact = 1;
        return;
      end

      bad_frames++;
      if (found != null && length - first > 14) begin
        found.used = 1;
        note($sformatf("tx%0d: %s frame of %0d bytes from rx%0d send %0d", seen.port,
                       bad ? "bad-FCS" : "cut", seen.data.size(), found.source_port, found.serial));
      end else if (found != null)
        note($sformatf("tx%0d: %s frame of %0d bytes, too short to name its source", seen.port,
                       bad ? "bad-FCS" : "cut", seen.data.size()));
      else if (matched != null)
        fail($sformatf("tx%0d: %s frame of %0d bytes at %0.1f ns from rx%0d send %0d (RX_DV at %0.1f ns), which no reset allows to be cut there",
                       seen.port, bad ? "bad-FCS" : "cut", seen.data.size(), seen.en_rise, matched.source_port,
                       matched.serial, matched.item.dv_rise));
      else if (first < 0 && preamble_only(seen.data)) begin
        if (any_reset_near(seen.en_rise - 3000.0, seen.en_fall + 1000.0))
          note($sformatf("tx%0d: %0d bytes of preamble and no SFD", seen.port, seen.data.size()));
        else
          fail($sformatf("tx%0d: %0d bytes of preamble at %0.1f ns with no reset or loop change near it",
                         seen.port, seen.data.size(), seen.en_rise));
      end else
        fail($sformatf("tx%0d: %s frame of %0d bytes at %0.1f ns is the start of no expected frame: %s",
                       seen.port, bad ? "bad-FCS" : "cut", seen.data.size(), seen.en_rise, leading(seen.data)));
    endfunction

    function bit latency_ok(candidate entry, tx_record seen);
      return !check_latency || seen.en_rise - entry.item.dv_rise <= 600.0
             || early(entry.source_port, entry.item.dv_rise);
    endfunction

    // An abort before the SFD leaves preamble, then perhaps the CRC of no bytes, last one inverted
    function bit preamble_only(bytes_t data);
      int end_of_preamble;
      end_of_preamble = data.size();
      if (data.size() >= 4 && data[data.size() - 4] == 8'h00 && data[data.size() - 3] == 8'h00
          && data[data.size() - 2] == 8'h00 && data[data.size() - 1] == 8'hFF)
        end_of_preamble = data.size() - 4;
      for (int i = 0; i < end_of_preamble; i++)
        if (data[i] != 8'h55)
          return 0;
      return 1;
    endfunction

    // Compare from the SFD on
    function bit tail_equal(bytes_t seen, int first, int length, bytes_t want, bit whole);
      int origin;
      origin = payload_start(want);
      if (whole && length - first != want.size() - 4 - origin)
        return 0;
      if (length - first > want.size() - origin)
        return 0;
      for (int i = 0; i < length - first; i++)
        if (seen[first + i] != want[origin + i])
          return 0;
      return 1;
    endfunction

    // Undisturbed frames arrived intact
    function void check_candidates();
      int missing;
      int seen_intact;
      missing = 0;
      seen_intact = 0;
      match_loose();
      foreach (candidates[c]) begin
        candidate entry;
        entry = candidates[c];
        if (entry.ports < 0 && entry.item.dv_rise >= 0.0)
          entry.ports = routes_near(entry.source_port, entry.item.dv_rise);
        if (entry.intact) begin
          seen_intact++;
          if (entry.ports == 0)
            fail($sformatf("frame from rx%0d send %0d should have been discarded", entry.source_port, entry.serial));
        end else if (entry.ports != 0 && !entry.optional && entry.item.dv_rise >= 0.0 && !excused(entry)) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("frame from rx%0d send %0d (RX_DV at %0.1f ns) never left intact",
                           entry.source_port, entry.serial, entry.item.dv_rise));
        end
      end
      note($sformatf("%0d own frames, %0d intact, %0d cut or bad, %0d missing", candidates.size(), seen_intact,
                     bad_frames, missing));
    endfunction

  endclass

endpackage
