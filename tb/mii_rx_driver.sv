`timescale 1ns/1ps

// MII receive driver with its own clock
module mii_rx_driver (
  input  int         port,
  output logic       rx_clk,
  output logic [3:0] rxd,
  output logic       rx_dv,
  output logic       rx_er
);
  import esc_tb_pkg::*;

  rx_item current;
  int position;
  int length;
  realtime rise;
  realtime fall;
  realtime launch;

  // Data launched at 20 ns shares the time step of the falling edge, which saves simulation
  // time; other launch times model a PHY's clock-to-output
  initial begin
    rx_clk = 1'b0;
    rxd = 4'h0;
    rx_dv = 1'b0;
    rx_er = 1'b0;
    current = null;
    wait (rx_run[port]);
    rise = $realtime + rx_phase[port];
    forever begin
      step_to(rise);
      rx_clk = 1'b1;
      fall = rise + half_period();
      launch = rx_launch[port] == 20.0 ? fall : rise + rx_launch[port];
      if (launch < fall) begin
        step_to(launch);
        drive_nibble();
        step_to(fall);
        rx_clk = 1'b0;
      end else begin
        step_to(fall);
        rx_clk = 1'b0;
        step_to(launch);
        drive_nibble();
      end
      rise = fall + half_period();
      if (current == null && rx_shift[port] != 0.0) begin
        rise += rx_shift[port];
        rx_shift[port] = 0.0;
      end
      if (current != null)
        if (current.stop_nibble >= 0 && position == current.stop_nibble + 1) begin
          rise += current.stop_ns;
          note($sformatf("rx_clk%0d stopped for %0.1f ns", port, current.stop_ns));
        end
    end
  end

  // First data launch after time t, valid while no shift or stop is pending
  function automatic realtime launch_after(realtime t);
    realtime next;
    next = launch - 2.0 * half_period();
    while (next <= t)
      next += 2.0 * half_period();
    return next;
  endfunction

  function automatic realtime half_period();
    return 20.0 / (1.0 + rx_ppm[port] * 1.0e-6);
  endfunction

  task automatic step_to(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // Gap, bytes, odd nibble, filler
  task automatic drive_nibble();
    if (current == null) begin
      if (rx_queue[port].size() == 0) begin
        rx_dv = 1'b0;
        rx_er = 1'b0;
        rxd = 4'h0;
        return;
      end
      current = rx_queue[port].pop_front();
      position = -2 * current.gap - current.gap_nibbles;
      length = 2 * current.data.size() + (current.extra_nibble >= 0 ? 1 : 0) + 2 * current.fill;
      rx_busy[port] = 1;
    end

    if (position >= 0) begin
      if (position == 0)
        current.dv_rise = $realtime;
      rx_dv = 1'b1;
      rx_er = current.error_nibble == position;
      if (position < 2 * current.data.size())
        rxd = position[0] ? current.data[position / 2][7:4] : current.data[position / 2][3:0];
      else if (current.extra_nibble >= 0 && position == 2 * current.data.size())
        rxd = current.extra_nibble[3:0];
      else
        rxd = position[0] ? 4'hA : 4'h3;
      progress++;
    end else begin
      rx_dv = 1'b0;
      rx_er = 1'b0;
      rxd = 4'h0;
    end

    position++;
    if (position >= length) begin
      current.dv_fall = $realtime + 2.0 * half_period();
      current.done = 1;
      current = null;
      rx_busy[port] = 0;
    end
  endtask

endmodule
