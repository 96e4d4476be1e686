// Buffer crossbar

module buffer_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  // Rotation
  output logic [1:0]        phase,
  output logic [1:0]        compare_bank,

  // Ingest write stream
  input  logic              ingest_valid,
  input  logic [8:0]        ingest_row,
  input  logic [255:0]      ingest_data,

  // Compare read stream
  input  logic              compare_valid,
  input  logic [8:0]        compare_row,
  output logic [255:0]      compare_data,

  // Pass-through read stream
  input  logic              pass_valid,
  input  logic [8:0]        pass_row,
  output logic [255:0]      pass_data,

  // Bank pins
  output logic [3:0]        bank_valid,
  output logic [3:0]        bank_write,
  output logic [3:0][8:0]   bank_row,
  output logic [1:0][255:0] arm_write_data,
  input  logic [3:0]        bank_read_valid,
  input  logic [3:0][255:0] bank_read_data
);

  logic [1:0]         phase_following;
  logic [3:0]         select_ingest;
  logic [3:0]         select_compare;
  logic [3:0]         select_pass;
  logic [3:0]         return_compare;
  logic [3:0]         return_pass;

  logic [3:0]         cross_valid;
  logic [3:0]         cross_write;
  logic [3:0][8:0]    cross_row;
  logic [1:0][255:0]  cross_data;
  logic [1:0]         cross_arm_write;

  logic [3:0][255:0]  link_read_data;
  logic [3:0]         link_read_valid;
  logic [3:0][255:0]  corner_read_data;

  // Turn the phase every cycle
  assign phase_following = rst_n ? phase + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    phase <= phase_following;
  end

  // Decode each bank's stream for the coming cycle. Stream s meets bank
  // phase + s at the crossbar register, and its read data comes back to
  // the stream's port BUF_LATENCY cycles later from bank phase + s + 1.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      select_ingest[bank] <= 2'(bank) == phase_following;
      select_compare[bank] <= 2'(bank) == phase_following + 2'd1;
      select_pass[bank] <= 2'(bank) == phase_following + 2'd2;
      return_compare[bank] <= 2'(bank) == phase_following + 2'd2;
      return_pass[bank] <= 2'(bank) == phase_following + 2'd3;
    end
  end

  // Tell verify where a compare read goes
  always_ff @(posedge clk) begin
    compare_bank <= phase_following + 2'd1;
  end

  // Crossbar registers at the corner
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        cross_valid[bank] <= 1'b0;
      end else begin
        cross_valid[bank] <= (select_ingest[bank] && ingest_valid)
                           || (select_compare[bank] && compare_valid)
                           || (select_pass[bank] && pass_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      cross_write[bank] <= select_ingest[bank];
      cross_row[bank] <= ({9{select_ingest[bank]}} & ingest_row)
                       | ({9{select_compare[bank]}} & compare_row)
                       | ({9{select_pass[bank]}} & pass_row);
    end
  end

  // Load each arm's write bus only for its own banks
  always_ff @(posedge clk) begin
    for (int arm = 0; arm < 2; arm++) begin
      if (ingest_valid && phase[1] == 1'(arm)) begin
        cross_data[arm] <= ingest_data;
      end
    end
  end

  for (genvar arm = 0; arm < 2; arm++) begin : g_arm_write
    assign cross_arm_write[arm] = (cross_valid[2*arm] && cross_write[2*arm])
                                || (cross_valid[2*arm+1] && cross_write[2*arm+1]);
  end

  // Link registers next to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 4'd0;
    end else begin
      bank_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_write <= cross_write;
    bank_row <= cross_row;
  end

  always_ff @(posedge clk) begin
    for (int arm = 0; arm < 2; arm++) begin
      if (cross_arm_write[arm]) begin
        arm_write_data[arm] <= cross_data[arm];
      end
    end
  end

  // Return link registers next to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_read_valid <= 4'd0;
    end else begin
      link_read_valid <= bank_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read_valid[bank]) begin
        link_read_data[bank] <= bank_read_data[bank];
      end
    end
  end

  // Return registers at the corner
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (link_read_valid[bank]) begin
        corner_read_data[bank] <= link_read_data[bank];
      end
    end
  end

  // Steer the read data to its stream
  always_comb begin
    compare_data = 256'd0;
    pass_data = 256'd0;
    for (int bank = 0; bank < 4; bank++) begin
      compare_data = compare_data | ({256{return_compare[bank]}} & corner_read_data[bank]);
      pass_data = pass_data | ({256{return_pass[bank]}} & corner_read_data[bank]);
    end
  end

endmodule
