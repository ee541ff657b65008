// MCU register port. Every pin is registered on the way in and out. A request is decoded into
// the register word port, which answers in its own cycle, or into the arbiter's host memory port,
// which answers with hmem_done after a variable wait, and reg_ack follows one cycle after the
// answer. The MCU holds reg_req until it has seen reg_ack, so we ignore the two request samples
// that follow each acknowledge.
module host_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:2] reg_addr,
  input  logic [3:0]  reg_be,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        hreg_en,
  output logic        hreg_we,
  output logic [11:2] hreg_addr,
  output logic [3:0]  hreg_be,
  output logic [31:0] hreg_wdata,
  input  logic [31:0] hreg_rdata,
  input  logic [31:0] dc_hreg_rdata,

  output logic        hmem_req,
  output logic        hmem_we,
  output logic [2:0]  hmem_target,
  output logic [13:2] hmem_addr,
  output logic [3:0]  hmem_be,
  output logic [31:0] hmem_wdata,
  input  logic        hmem_done,
  input  logic [31:0] hmem_rdata,

  input  logic        write_mbx_full,
  input  logic        read_mbx_full
);

  logic        request_q;
  logic        write_q;
  logic [15:2] address_q;
  logic [3:0]  byte_enable_q;
  logic [31:0] write_data_q;
  logic        memory_request_q;
  logic        ack_delay_q;

  logic        register_access;
  logic        memory_access;
  logic        mailbox_access;
  logic        write_mbx_access;
  logic        read_mbx_access;
  logic        memory_allowed;
  logic        new_request;
  logic        respond_empty;
  logic        respond_memory;
  logic        respond;
  logic        read_data_clock;
  logic [31:0] read_data;

  // Pin registers
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= reg_req;

  always_ff @(posedge clk_core) begin
    write_q <= reg_we;
    address_q <= reg_addr;
    byte_enable_q <= reg_be;
    write_data_q <= reg_wdata;
  end

  // Address decode
  assign register_access = address_q[15:12] == 4'h0;
  assign memory_access = address_q[15:12] == 4'h1 || address_q[15:12] == 4'h2;
  assign mailbox_access = address_q[15:12] == 4'h3;
  assign write_mbx_access = address_q[15:10] == 6'b0011_00;
  assign read_mbx_access = address_q[15:10] == 6'b0011_01;

  // The MCU may only read a FULL write mailbox and only write an EMPTY read mailbox. Any other
  // mailbox access, and any address above the read mailbox, is answered at once without reaching
  // the arbiter: reads return zero and writes are dropped.
  assign memory_allowed = memory_access
                        | (write_mbx_access & ~write_q & write_mbx_full)
                        | (read_mbx_access & write_q & ~read_mbx_full);

  // Request sequencing
  assign new_request = request_q & ~reg_ack & ~ack_delay_q & ~memory_request_q;
  assign hreg_en = new_request & register_access;
  assign respond_empty = new_request & ~register_access & ~memory_allowed;
  assign respond_memory = memory_request_q & hmem_done;
  assign respond = hreg_en | respond_empty | respond_memory;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      memory_request_q <= 1'b0;
      reg_ack <= 1'b0;
      ack_delay_q <= 1'b0;
    end else begin
      memory_request_q <= (new_request & memory_allowed) | (memory_request_q & ~hmem_done);
      reg_ack <= respond;
      ack_delay_q <= reg_ack;
    end

  // Register word port
  assign hreg_we = write_q;
  assign hreg_addr = address_q[11:2];
  assign hreg_be = byte_enable_q;
  assign hreg_wdata = write_data_q;

  // Host memory port
  assign hmem_req = memory_request_q;
  assign hmem_we = write_q;
  assign hmem_target = mailbox_access ? {2'b10, address_q[10]} : {1'b0, address_q[3:2]};
  assign hmem_addr = address_q[13:2];
  assign hmem_be = byte_enable_q;
  assign hmem_wdata = write_data_q;

  // Read data, loaded only by a read's answer
  // The DC unit's word comes straight here from its read multiplexers at the east end, beside
  // us, rather than through the register file's OR of the other units.
  assign read_data = ({32{hreg_en}} & (hreg_rdata | dc_hreg_rdata)) | ({32{respond_memory}} & hmem_rdata);

  clock_gate read_data_gate (
    .clk       (clk_core),
    .enable    (respond & ~write_q),
    .test_mode (test_mode),
    .gated_clk (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n)
    if (!rst_n)
      reg_rdata <= '0;
    else
      reg_rdata <= read_data;

endmodule
