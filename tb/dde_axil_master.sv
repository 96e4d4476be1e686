// AXI4-Lite register master
`timescale 1ns/1ps

module dde_axil_master
  import dde_ref_pkg::*;
(
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [7:0]  csr_awaddr,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  input  logic [1:0]  csr_bresp,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  output logic [7:0]  csr_araddr,
  input  logic        csr_rvalid,
  output logic        csr_rready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp
);

  localparam int DONE = 0;
  localparam int ABORTED = 1;
  localparam int LIMIT = 400;

  // Core-cycle numbers of the last transfers
  int aw_at = 0;
  int w_at = 0;
  int b_at = 0;
  int ar_at = 0;
  int r_at = 0;
  int ready_delay_max = 0;
  bit write_open = 0;
  bit read_open = 0;
  bit b_stalled = 0;
  bit r_stalled = 0;
  bit [33:0] r_stalled_data = '0;

  initial begin
    csr_awvalid = 0;
    csr_awaddr = '0;
    csr_wvalid = 0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = '0;
    csr_rready = 0;
  end

  task automatic to_drive();
    @(posedge axil_clk);
    #(drive_ns);
  endtask

  task automatic to_sample();
    #(sample_ns - drive_ns);
  endtask

  function automatic void drop_all();
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_rready = 0;
    write_open = 0;
    read_open = 0;
  endfunction

  // Order 0 sends address and data together, 1 address first, 2 data first
  task automatic write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order,
                       input bit immediate, output int status);
    bit aw_done;
    bit w_done;
    int waited;
    int delay;
    status = DONE;
    if (!immediate)
      to_drive();
    if (axil_rst_n !== 1'b1) begin
      status = ABORTED;
      return;
    end
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_awvalid = order != 2;
    csr_wvalid = order != 1;
    write_open = 1;
    aw_done = 0;
    w_done = 0;
    waited = 0;

    // Address and data
    while (!(aw_done && w_done)) begin
      to_sample();
      if (csr_awvalid && csr_awready === 1'b1) begin
        aw_done = 1;
        aw_at = cycle + 2;
      end
      if (csr_wvalid && csr_wready === 1'b1) begin
        w_done = 1;
        w_at = cycle + 2;
      end
      to_drive();
      if (axil_rst_n !== 1'b1) begin
        drop_all();
        status = ABORTED;
        return;
      end
      csr_awvalid = !aw_done && (order != 2 || w_done);
      csr_wvalid = !w_done && (order != 1 || aw_done);
      waited++;
      if (waited > LIMIT)
        bench_fail($sformatf("register write to %h not accepted", address));
    end

    // Response
    delay = range_on(STREAM_CSR, 0, ready_delay_max);
    forever begin
      csr_bready = delay == 0;
      to_sample();
      if (csr_bvalid === 1'b1 && csr_bready) begin
        b_at = cycle + 2;
        if (csr_bresp !== 2'b00)
          bench_fail($sformatf("register write to %h: bresp %b", address, csr_bresp));
        break;
      end
      to_drive();
      if (axil_rst_n !== 1'b1) begin
        drop_all();
        status = ABORTED;
        return;
      end
      if (delay > 0)
        delay--;
      waited++;
      if (waited > LIMIT)
        bench_fail($sformatf("register write to %h got no response", address));
    end
    to_drive();
    csr_bready = 0;
    write_open = 0;
  endtask

  task automatic read(input bit [7:0] address, input bit immediate, output bit [31:0] data, output int status);
    int waited;
    int delay;
    status = DONE;
    data = 0;
    if (!immediate)
      to_drive();
    if (axil_rst_n !== 1'b1) begin
      status = ABORTED;
      return;
    end
    csr_araddr = address;
    csr_arvalid = 1;
    read_open = 1;
    waited = 0;
    forever begin
      to_sample();
      if (csr_arready === 1'b1) begin
        ar_at = cycle + 2;
        break;
      end
      to_drive();
      if (axil_rst_n !== 1'b1) begin
        drop_all();
        status = ABORTED;
        return;
      end
      waited++;
      if (waited > LIMIT)
        bench_fail($sformatf("register read of %h not accepted", address));
    end
    to_drive();
    csr_arvalid = 0;
    delay = range_on(STREAM_CSR, 0, ready_delay_max);
    forever begin
      if (axil_rst_n !== 1'b1) begin
        drop_all();
        status = ABORTED;
        return;
      end
      csr_rready = delay == 0;
      to_sample();
      if (csr_rvalid === 1'b1 && csr_rready) begin
        r_at = cycle + 2;
        data = csr_rdata;
        if (csr_rresp !== 2'b00)
          bench_fail($sformatf("register read of %h: rresp %b", address, csr_rresp));
        if ($isunknown(csr_rdata))
          bench_fail($sformatf("register read of %h: unknown data %h", address, csr_rdata));
        break;
      end
      to_drive();
      if (delay > 0)
        delay--;
      waited++;
      if (waited > LIMIT)
        bench_fail($sformatf("register read of %h got no data", address));
    end
    to_drive();
    csr_rready = 0;
    read_open = 0;
  endtask

  // Requests from the runs, served one at a time by one process
  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        order;
    bit        immediate;
  } request_t;

  request_t requests [$];
  int issued = 0;
  int completed = 0;
  int result_status = 0;
  bit [31:0] result_data = '0;
  event kick;
  event done;

  function automatic int post(bit write, bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int order,
                              bit immediate);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.immediate = immediate;
    requests.push_back(request);
    issued++;
    return issued;
  endfunction

  always begin
    request_t request;
    int status;
    bit [31:0] data;
    while (requests.size() == 0)
      @(kick or posedge axil_clk);
    request = requests.pop_front();
    if (request.write) begin
      write(request.address, request.data, request.strobe, request.order, request.immediate, status);
      data = 0;
    end else begin
      read(request.address, request.immediate, data, status);
    end
    result_status = status;
    result_data = data;
    completed++;
    -> done;
  end

  // Responses only for open transactions, held until taken
  always begin
    @(posedge axil_clk);
    #(sample_ns);
    if (axil_rst_n === 1'b1 && !finished) begin
      if (b_stalled && csr_bvalid !== 1'b1)
        bench_fail("csr_bvalid dropped before csr_bready");
      if (r_stalled && (csr_rvalid !== 1'b1 || {csr_rdata, csr_rresp} !== r_stalled_data))
        bench_fail("csr_rvalid or its data changed before csr_rready");
      if (csr_bvalid === 1'b1 && !write_open)
        bench_fail("csr_bvalid with no write open");
      if (csr_rvalid === 1'b1 && !read_open)
        bench_fail("csr_rvalid with no read open");
      b_stalled = csr_bvalid === 1'b1 && !csr_bready;
      r_stalled = csr_rvalid === 1'b1 && !csr_rready;
      r_stalled_data = {csr_rdata, csr_rresp};
    end else begin
      b_stalled = 0;
      r_stalled = 0;
    end
  end

endmodule
