`timescale 1ns/1ps

// Types, port settings and frame queues of the esc testbench
package esc_tb_pkg;

  typedef byte unsigned bytes_t[$];

  // Receive frame, preamble included
  class rx_item;
    bytes_t data;
    int gap = 12;
    int gap_nibbles = 0;
    int error_nibble = -1;
    int extra_nibble = -1;
    int fill = 0;
    int stop_nibble = -1;
    realtime stop_ns = 0.0;
    int serial = -1;
    realtime dv_rise = -1.0;
    realtime dv_fall = -1.0;
    bit done = 0;
  endclass

  // Transmitted frame, from TX_EN rise
  class tx_record;
    int port;
    realtime en_rise;
    realtime en_fall;
    bytes_t data;
    bit odd;
    bit fcs_ok;
  endclass

  // Expected frame; a value above 0xFF matches any byte
  class expect_item;
    int port;
    int source_port;
    int source_index;
    int fcs_mode;
    int bytes[$];
    bit phase_one;
  endclass

  // EtherCAT datagram; a logical address is {offset, position}
  class datagram;
    byte unsigned command;
    byte unsigned index;
    logic [15:0] position;
    logic [15:0] offset;
    bytes_t data;
    logic [15:0] interrupt;
    logic [15:0] counter;
    bit circulating;

    function new(byte unsigned command = 0, logic [15:0] position = 0, logic [15:0] offset = 0, int length = 0);
      this.command = command;
      this.index = 0;
      this.position = position;
      this.offset = offset;
      this.interrupt = 0;
      this.counter = 0;
      this.circulating = 0;
      repeat (length)
        this.data.push_back(8'h00);
    endfunction

    function datagram copy();
      datagram twin;
      twin = new(command, position, offset, 0);
      twin.index = index;
      twin.data = data;
      twin.interrupt = interrupt;
      twin.counter = counter;
      twin.circulating = circulating;
      return twin;
    endfunction
  endclass

  // Own frame and its possible outputs
  class candidate;
    int source_port;
    int serial;
    rx_item item;
    datagram list[$];
    bytes_t outputs[$];
    int ports;
    bit used;
    bit intact;
    bit optional;
    int chosen = -1;
  endclass

  // Receive port settings
  real rx_ppm[4] = '{0.0, 0.0, 0.0, 0.0};
  realtime rx_phase[4] = '{0.0, 0.0, 0.0, 0.0};
  realtime rx_launch[4] = '{20.0, 20.0, 20.0, 20.0};
  realtime rx_shift[4] = '{0.0, 0.0, 0.0, 0.0};
  bit rx_run[4] = '{0, 0, 0, 0};
  bit monitors_on = 0;

  // Frame queues
  rx_item rx_queue[4][$];
  rx_item sends[4][$];
  tx_record tx_seen[4][$];
  int rx_busy[4] = '{0, 0, 0, 0};
  longint progress = 0;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  class frame_codec;

    // CRC-32 as sent in the FCS
    static function logic [31:0] crc32(input bytes_t data, input int first, input int count);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = first; i < first + count; i++) begin
        crc ^= {24'd0, data[i]};
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
      return ~crc;
    endfunction

    // Append the FCS
    static function void append_fcs(inout bytes_t data);
      logic [31:0] fcs;
      int first;
      first = payload_start(data);
      fcs = crc32(data, first, data.size() - first);
      for (int i = 0; i < 4; i++)
        data.push_back(fcs[8*i +: 8]);
    endfunction

    // Ethernet frame, padded to 60 bytes
    static function bytes_t ethernet(input bytes_t payload, input logic [15:0] ether_type, input byte unsigned source);
      bytes_t frame;
      repeat (7)
        frame.push_back(8'h55);
      frame.push_back(8'hD5);
      repeat (6)
        frame.push_back(8'hFF);
      frame.push_back(8'h02);
      repeat (4)
        frame.push_back(8'h00);
      frame.push_back(source);
      frame.push_back(ether_type[15:8]);
      frame.push_back(ether_type[7:0]);
      foreach (payload[i])
        frame.push_back(payload[i]);
      while (frame.size() < 8 + 60)
        frame.push_back(8'h00);
      append_fcs(frame);
      return frame;
    endfunction

    // EtherCAT header and datagrams
    static function bytes_t ecat_payload(input datagram list[$]);
      bytes_t payload;
      int length;
      length = 0;
      foreach (list[i])
        length += 12 + list[i].data.size();
      payload.push_back(length[7:0]);
      payload.push_back({4'h1, 1'b0, length[10:8]});
      foreach (list[i]) begin
        datagram d;
        logic [15:0] size;
        d = list[i];
        size = {i < list.size() - 1, d.circulating, 3'b000, 11'(d.data.size())};
        payload.push_back(d.command);
        payload.push_back(d.index);
        payload.push_back(d.position[7:0]);
        payload.push_back(d.position[15:8]);
        payload.push_back(d.offset[7:0]);
        payload.push_back(d.offset[15:8]);
        payload.push_back(size[7:0]);
        payload.push_back(size[15:8]);
        payload.push_back(d.interrupt[7:0]);
        payload.push_back(d.interrupt[15:8]);
        foreach (d.data[k])
          payload.push_back(d.data[k]);
        payload.push_back(d.counter[7:0]);
        payload.push_back(d.counter[15:8]);
      end
      return payload;
    endfunction

    static function bytes_t ecat_frame(input datagram list[$], input byte unsigned source);
      return ethernet(ecat_payload(list), 16'h88A4, source);
    endfunction

    // Numbered non-EtherCAT frame
    static function bytes_t plain_frame(input int size, input int port, input int serial);
      bytes_t payload;
      payload.push_back(8'hB0 + port[7:0]);
      payload.push_back(serial[7:0]);
      payload.push_back(serial[15:8]);
      for (int i = 3; i < size - 18; i++)
        payload.push_back(8'(i * 7 + serial * 13 + port * 101));
      return ethernet(payload, 16'h0800, 8'(port));
    endfunction

    // First byte after the SFD
    static function int payload_start(input bytes_t data);
      for (int i = 0; i < data.size(); i++)
        if (data[i] == 8'hD5)
          return i + 1;
      return -1;
    endfunction

    // FCS check; mode 2 expects the last byte inverted
    static function bit fcs_matches(input bytes_t data, input int mode);
      logic [31:0] fcs;
      int first;
      int count;
      first = payload_start(data);
      if (first < 0)
        return 0;
      count = data.size() - first - 4;
      if (count < 0)
        return 0;
      fcs = crc32(data, first, count);
      if (mode == 2)
        fcs[31:24] = ~fcs[31:24];
      for (int i = 0; i < 4; i++)
        if (data[first + count + i] != fcs[8*i +: 8])
          return 0;
      return 1;
    endfunction

  endclass

  // The frame functions live in a class because Verilator inlines package functions at every
  // call, which made the bench take minutes to compile
  function automatic logic [31:0] crc32(input bytes_t data, input int first, input int count);
    return frame_codec::crc32(data, first, count);
  endfunction

  function automatic void append_fcs(inout bytes_t data);
    frame_codec::append_fcs(data);
  endfunction

  function automatic bytes_t ethernet(input bytes_t payload, input logic [15:0] ether_type, input byte unsigned source);
    return frame_codec::ethernet(payload, ether_type, source);
  endfunction

  function automatic bytes_t ecat_frame(input datagram list[$], input byte unsigned source);
    return frame_codec::ecat_frame(list, source);
  endfunction

  function automatic bytes_t plain_frame(input int size, input int port, input int serial);
    return frame_codec::plain_frame(size, port, serial);
  endfunction

  function automatic int payload_start(input bytes_t data);
    return frame_codec::payload_start(data);
  endfunction

  function automatic bit fcs_matches(input bytes_t data, input int mode);
    return frame_codec::fcs_matches(data, mode);
  endfunction

endpackage
