// Engine reset check

`timescale 1ps/1ps

module xcheck_top_tb;

  import xcheck_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int AXIL_SETTLE_CYCLES = 8;
  localparam int READY_LIMIT = 300;

  // Clocks, axil_clk at half the core clock with aligned rising edges
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   cycle = 0;

  always begin
    #370;
    clk = 1'b1;
    axil_clk = ~axil_clk;
    #370;
    clk = 1'b0;
  end

  // Top ports, every input known from the start
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         ingest_tvalid = 1'b0;
  wire          ingest_tready;
  logic [255:0] ingest_tdata = '0;
  logic         ingest_tlast = 1'b0;
  logic [47:0]  ingest_tuser = '0;
  wire          pass_tvalid;
  logic         pass_tready = 1'b1;
  wire  [255:0] pass_tdata;
  wire          pass_tlast;
  wire  [71:0]  pass_tuser;
  logic         place_valid = 1'b0;
  wire          place_ready;
  logic [47:0]  place_data = '0;
  wire          desc_valid;
  logic         desc_ready = 1'b1;
  wire  [95:0]  desc_data;
  wire          rb_arvalid;
  logic         rb_arready = 1'b1;
  wire  [39:0]  rb_araddr;
  wire  [7:0]   rb_arlen;
  wire  [2:0]   rb_arsize;
  wire  [1:0]   rb_arburst;
  logic         rb_rvalid = 1'b0;
  wire          rb_rready;
  logic [255:0] rb_rdata = '0;
  logic [1:0]   rb_rresp = '0;
  logic         rb_rlast = 1'b0;
  logic         csr_awvalid = 1'b0;
  wire          csr_awready;
  logic [7:0]   csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  wire          csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  wire          csr_bvalid;
  logic         csr_bready = 1'b1;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  wire          csr_arready;
  logic [7:0]   csr_araddr = '0;
  wire          csr_rvalid;
  logic         csr_rready = 1'b1;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;

  dde_top u_dut (.*);

  int core_high_in_reset = 0;
  int axil_high_in_reset = 0;

  // Watch the control outputs and the data their valids qualify
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CORE_SETTLE_CYCLES) begin
      watch(0, "ingest_tready", ingest_tready, 1'b1, cycle);
      watch(1, "pass_tvalid", pass_tvalid, 1'b1, cycle);
      watch(2, "place_ready", place_ready, 1'b1, cycle);
      watch(3, "desc_valid", desc_valid, 1'b1, cycle);
      watch(4, "rb_arvalid", rb_arvalid, 1'b1, cycle);
      watch(5, "rb_rready", rb_rready, 1'b1, cycle);
      watch(11, "pass_t{data,last,user} while valid", {pass_tdata, pass_tlast, pass_tuser},
            pass_tvalid === 1'b1, cycle);
      watch(12, "desc_data while valid", desc_data, desc_valid === 1'b1, cycle);
      watch(13, "rb_ar{addr,len,size,burst} while valid", {rb_araddr, rb_arlen, rb_arsize, rb_arburst},
            rb_arvalid === 1'b1, cycle);
      if (rst_n === 1'b0 && {ingest_tready, pass_tvalid, place_ready, desc_valid, rb_arvalid, rb_rready} !== '0) begin
        core_high_in_reset++;
      end
    end
    if (cycle >= AXIL_SETTLE_CYCLES) begin
      watch(6, "csr_awready", csr_awready, 1'b1, cycle);
      watch(7, "csr_wready", csr_wready, 1'b1, cycle);
      watch(8, "csr_bvalid", csr_bvalid, 1'b1, cycle);
      watch(9, "csr_arready", csr_arready, 1'b1, cycle);
      watch(10, "csr_rvalid", csr_rvalid, 1'b1, cycle);
      watch(14, "csr_bresp while valid", csr_bresp, csr_bvalid === 1'b1, cycle);
      watch(15, "csr_r{data,resp} while valid", {csr_rdata, csr_rresp}, csr_rvalid === 1'b1, cycle);
      if (rst_n === 1'b0 && {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid} !== '0) begin
        axil_high_in_reset++;
      end
    end
  end

  // Register access on axil_clk
  task automatic csr_write(logic [7:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      if (csr_awvalid && csr_awready === 1'b1) address_done = 1'b1;
      if (csr_wvalid && csr_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) csr_awvalid = 1'b0;
      if (data_done) csr_wvalid = 1'b0;
    end
    do @(posedge axil_clk); while (csr_bvalid !== 1'b1);
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    do @(posedge axil_clk); while (csr_arready !== 1'b1);
    @(negedge clk);
    csr_arvalid = 1'b0;
    do @(posedge axil_clk); while (csr_rvalid !== 1'b1);
    data = csr_rdata;
  endtask

  initial begin
    logic [31:0] status;
    int          start;
    int          reads;

    // Hold both resets for their minimum length from an unknown start
    // The design's assertions stay off meanwhile, because disable iff sees
    // an unknown reset until the reset pipeline has filled.
    $assertoff;
    repeat (2 * AXIL_RESET_CYCLES) @(negedge clk);
    axil_rst_n = 1'b1;
    repeat (RESET_CYCLES - 2 * AXIL_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $asserton;
    start = cycle;
    $display("xcheck: dde_top resets released, axil_rst_n in cycle %0d, rst_n in cycle %0d",
             2 * AXIL_RESET_CYCLES, cycle);
    check(core_high_in_reset == 0 && axil_high_in_reset == 0,
          $sformatf("valids and readies low in reset, %0d core and %0d register cycles not",
                    core_high_in_reset, axil_high_in_reset));

    // Poll STATUS until the index is ready
    status = '0;
    reads = 0;
    while (status[0] !== 1'b1 && cycle < start + READY_LIMIT + 100) begin
      csr_read(8'h04, status);
      reads++;
      if (reads == 1) check(status === 32'h2, $sformatf("STATUS %08x at the first read", status));
    end
    check(status === 32'h3 && cycle - start <= READY_LIMIT + 20,
          $sformatf("STATUS %08x after %0d reads, %0d cycles after rst_n rose", status, reads, cycle - start));

    // Every index SRAM of the four banks must be written by the clear
    sweep_pattern = "index_ram";
    ->sweep;
    #1;
    check(macros_swept > 0 && macros_unknown == 0,
          $sformatf("%0d index SRAMs swept after the clear, %0d with unknown rows",
                    macros_swept, macros_unknown));

    // Enable and let ingest open
    csr_write(8'h0c, 32'h0045_6000);
    csr_write(8'h00, 32'h1);
    repeat (8) @(negedge clk);
    check(ingest_tready === 1'b1, $sformatf("ingest_tready %b once enabled", ingest_tready));
    check(place_ready === 1'b1 && rb_rready === 1'b1,
          $sformatf("place_ready %b and rb_rready %b once the index is ready", place_ready, rb_rready));
    repeat (40) @(negedge clk);

    report_watches(CORE_SETTLE_CYCLES, cycle);
    finish();
    $finish;
  end

endmodule
