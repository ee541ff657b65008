`timescale 1ns/1ps

// MII transmit monitor
module mii_tx_monitor (
  input int         port,
  input logic       tx_clk,
  input logic [3:0] txd,
  input logic       tx_en
);
  import esc_tb_pkg::*;

  tx_record frame;
  bit have_low;
  logic [3:0] low;
  realtime rise_time;

  initial begin
    frame = null;
    rise_time = 0.0;
  end

  always @(posedge tx_en)
    rise_time = $realtime;

  // Outputs leave on the rising edge, so we sample on the falling one
  always @(negedge tx_clk) begin
    if (!monitors_on) begin
      frame = null;
    end else if (tx_en === 1'b1) begin
      if (frame == null) begin
        frame = new;
        frame.port = port;
        frame.en_rise = rise_time;
        have_low = 0;
      end
      if ($isunknown(txd))
        fail($sformatf("tx%0d: unknown TXD while TX_EN is high", port));
      if (!have_low) begin
        low = txd;
        have_low = 1;
      end else begin
        frame.data.push_back({txd, low});
        have_low = 0;
      end
      progress++;
    end else begin
      if ($isunknown(tx_en))
        fail($sformatf("tx%0d: TX_EN unknown", port));
      if (frame != null) begin
        frame.en_fall = $realtime;
        frame.odd = have_low;
        frame.fcs_ok = !frame.odd && fcs_matches(frame.data, 1);
        tx_seen[port].push_back(frame);
        frame = null;
      end
    end
  end

  function automatic bit idle();
    return frame == null;
  endfunction

endmodule
