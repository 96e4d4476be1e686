// Control and status registers

module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // AXI4-Lite port on axil_clk
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [7:0]  csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // Configuration
  output logic        enable,
  output logic        force_unique,
  output logic [27:0] cache_base,

  // Status
  input  logic        index_ready,
  input  logic        idle,

  // Events, one core cycle each
  input  logic        place_seq_event,
  input  logic        block_event,
  input  logic        duplicate_event,
  input  logic        unique_event,
  input  logic        framing_event,
  input  logic        discard_event,
  input  logic        read_error_event,
  input  logic        mismatch_event,
  input  logic        reprobe_event,
  input  logic        corrected_event,
  input  logic        uncorrectable_event
);

  // Word addresses
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] ERROR = 6'h02;
  localparam logic [5:0] CACHE_BASE_LO = 6'h03;
  localparam logic [5:0] CACHE_BASE_HI = 6'h04;
  localparam logic [5:0] COUNTER_CLEAR = 6'h05;
  localparam logic [5:0] FIRST_COUNTER = 6'h08;
  localparam int COUNTERS = 10;

  // AXI4-Lite side
  logic                     port_open;
  logic                     tick;
  logic                     address_full;
  logic                     data_full;
  logic [5:0]               write_word;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic                     write_go;
  logic                     read_full;
  logic [5:0]               read_word;
  logic                     address_full_next;
  logic                     data_full_next;
  logic                     execute;
  logic                     bvalid_next;
  logic                     read_full_next;
  logic                     rvalid_next;
  logic [31:0]              read_value;

  // Core side
  logic                     tick_seen;
  logic                     write_pulse;
  logic                     clear;
  logic [1:0]               error;
  logic [1:0]               error_set;
  logic [1:0]               error_clear;
  logic [COUNTERS-1:0]      events;
  logic [31:0]              count [COUNTERS];
  logic [COUNTERS-1:0]      lower_full;

  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

  // Keep the ports closed while either reset is active
  assign port_open = axil_rst_n && early_rst_n && rst_n;

  // Write handshake
  assign execute = address_full && data_full && !csr_bvalid;
  assign address_full_next = (csr_awvalid && csr_awready) || (address_full && !execute);
  assign data_full_next = (csr_wvalid && csr_wready) || (data_full && !execute);
  assign bvalid_next = execute || (csr_bvalid && !csr_bready);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      csr_bvalid <= 1'b0;
      write_go <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
    end else begin
      address_full <= address_full_next;
      data_full <= data_full_next;
      csr_bvalid <= bvalid_next;
      write_go <= execute;
      csr_awready <= port_open && !address_full_next;
      csr_wready <= port_open && !data_full_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (csr_awvalid && csr_awready) begin
      write_word <= csr_awaddr[7:2];
    end
    if (csr_wvalid && csr_wready) begin
      write_data <= csr_wdata;
      write_strobe <= csr_wstrb;
    end
  end

  // Read handshake
  assign read_full_next = csr_arvalid && csr_arready;
  assign rvalid_next = read_full || (csr_rvalid && !csr_rready);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_full <= 1'b0;
      csr_rvalid <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      read_full <= read_full_next;
      csr_rvalid <= rvalid_next;
      csr_arready <= port_open && !read_full_next && !rvalid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (csr_arvalid && csr_arready) begin
      read_word <= csr_araddr[7:2];
    end
  end

  // Sample the core registers on the axil_clk edge
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      CTRL: read_value = {30'd0, force_unique, enable};
      STATUS: read_value = {30'd0, idle, index_ready};
      ERROR: read_value = {30'd0, error};
      CACHE_BASE_LO: read_value = {cache_base[19:0], 12'd0};
      CACHE_BASE_HI: read_value = {24'd0, cache_base[27:20]};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_word == FIRST_COUNTER + 6'(index)) begin
            read_value = count[index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (read_full) begin
      csr_rdata <= read_value;
    end
  end

  // Mark the first core cycle of each axil_clk cycle, in which alone a
  // write acts. The clocks share rising edges, and a toggle on axil_clk
  // differs from its copy on clk in that cycle only.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= !tick;
    end
  end

  always_ff @(posedge clk) begin
    tick_seen <= tick;
  end

  assign write_pulse = write_go && (tick != tick_seen);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      force_unique <= 1'b0;
      cache_base <= 28'd0;
    end else if (write_pulse) begin
      if (write_word == CTRL && write_strobe[0]) begin
        enable <= write_data[0];
        force_unique <= write_data[1];
      end
      if (write_word == CACHE_BASE_LO) begin
        if (write_strobe[1]) begin
          cache_base[3:0] <= write_data[15:12];
        end
        if (write_strobe[2]) begin
          cache_base[11:4] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          cache_base[19:12] <= write_data[31:24];
        end
      end
      if (write_word == CACHE_BASE_HI && write_strobe[0]) begin
        cache_base[27:20] <= write_data[7:0];
      end
    end
  end

  // Sticky errors, where a new event wins over a clear in the same cycle
  assign error_clear = {2{write_pulse && write_word == ERROR && write_strobe[0]}} & write_data[1:0];
  assign error_set = {uncorrectable_event, place_seq_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 2'd0;
    end else begin
      error <= error_set | (error & ~error_clear);
    end
  end

  // Counters, where an event in the cycle of a clear leaves a count of one
  assign clear = write_pulse && write_word == COUNTER_CLEAR && write_strobe[0] && write_data[0];
  assign events = {uncorrectable_event, corrected_event, reprobe_event, mismatch_event,
                   read_error_event, discard_event, framing_event, unique_event,
                   duplicate_event, block_event};

  // Count in two halves. A register notes a full lower half one event
  // ahead, which turns the upper carry into a select.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        count[index] <= 32'd0;
        lower_full[index] <= 1'b0;
      end else if (clear) begin
        count[index] <= {31'd0, events[index]};
        lower_full[index] <= 1'b0;
      end else if (events[index]) begin
        count[index][15:0] <= count[index][15:0] + 16'd1;
        lower_full[index] <= count[index][15:0] == 16'hFFFE;
        if (lower_full[index]) begin
          count[index][31:16] <= count[index][31:16] + 16'd1;
        end
      end
    end
  end

endmodule
