// Index operation router

module index_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             force_unique,

  // Verify side
  input  logic             idx_req_valid,
  input  logic [1:0]       idx_req_bank,
  input  logic [1:0]       idx_req_op,
  input  logic [7:0]       idx_req_bucket,
  input  logic [21:0]      idx_req_tag,
  input  logic [31:0]      idx_req_block,
  input  logic [3:0]       idx_req_way,
  output logic             idx_rsp_valid,
  output logic             idx_rsp_hit,
  output logic [3:0]       idx_rsp_way,
  output logic [31:0]      idx_rsp_block,
  output logic [1:0]       idx_rsp_ecc,

  // Bank pins
  output logic [3:0]       bank_req_valid,
  output logic [3:0][1:0]  bank_req_op,
  output logic [3:0][7:0]  bank_req_bucket,
  output logic [3:0][21:0] bank_req_tag,
  output logic [3:0][31:0] bank_req_block,
  output logic [3:0][3:0]  bank_req_way,
  input  logic [3:0]       bank_rsp_valid,
  input  logic [3:0]       bank_rsp_hit,
  input  logic [3:0][3:0]  bank_rsp_way,
  input  logic [3:0][31:0] bank_rsp_block,
  input  logic [3:0][1:0]  bank_rsp_ecc,
  input  logic [3:0]       bank_ready,

  // Status and events
  output logic             index_ready,
  output logic             corrected_event,
  output logic             uncorrectable_event
);

  // Request fields in the order of the bank pins
  localparam int REQUEST_BITS = 2 + 8 + 22 + 32 + 4;
  // Response fields: hit, way, block, ecc
  localparam int RESPONSE_BITS = 1 + 4 + 32 + 2;

  logic [REQUEST_BITS-1:0]       request;
  logic [3:0]                    cross_valid;
  logic [3:0][REQUEST_BITS-1:0]  cross_request;
  logic [3:0]                    link_valid;
  logic [3:0][REQUEST_BITS-1:0]  link_request;

  logic [3:0][RESPONSE_BITS-1:0] bank_response;
  logic [3:0]                    link_rsp_valid;
  logic [3:0][RESPONSE_BITS-1:0] link_response;
  logic [3:0]                    corner_rsp_valid;
  logic [3:0][RESPONSE_BITS-1:0] corner_response;
  logic [RESPONSE_BITS-1:0]      response;

  logic [3:0]                    link_ready;
  logic [3:0]                    corner_ready;

  assign request = {idx_req_op, idx_req_bucket, idx_req_tag, idx_req_block, idx_req_way};

  // Router registers at the corner, one set per bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        cross_valid[bank] <= 1'b0;
      end else begin
        cross_valid[bank] <= idx_req_valid && idx_req_bank == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (idx_req_valid && idx_req_bank == 2'(bank)) begin
        cross_request[bank] <= request;
      end
    end
  end

  // Link registers next to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 4'd0;
    end else begin
      link_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (cross_valid[bank]) begin
        link_request[bank] <= cross_request[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_pins
    assign bank_req_valid[bank] = link_valid[bank];
    assign {bank_req_op[bank], bank_req_bucket[bank], bank_req_tag[bank], bank_req_block[bank],
            bank_req_way[bank]} = link_request[bank];
    assign bank_response[bank] = {bank_rsp_hit[bank], bank_rsp_way[bank], bank_rsp_block[bank],
                                  bank_rsp_ecc[bank]};
  end

  // Return link registers next to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_rsp_valid <= 4'd0;
      link_ready <= 4'd0;
    end else begin
      link_rsp_valid <= bank_rsp_valid;
      link_ready <= bank_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_rsp_valid[bank]) begin
        link_response[bank] <= bank_response[bank];
      end
    end
  end

  // Return registers at the corner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_rsp_valid <= 4'd0;
      corner_ready <= 4'd0;
    end else begin
      corner_rsp_valid <= link_rsp_valid;
      corner_ready <= link_ready;
    end
  end

  // Clear the hit on its way to the corner while every block must be unique
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (link_rsp_valid[bank]) begin
        corner_response[bank] <= link_response[bank];
        corner_response[bank][RESPONSE_BITS-1] <= link_response[bank][RESPONSE_BITS-1] && !force_unique;
      end
    end
  end

  // Merge the banks, of which at most one answers in a cycle
  always_comb begin
    response = '0;
    for (int bank = 0; bank < 4; bank++) begin
      response = response | ({RESPONSE_BITS{corner_rsp_valid[bank]}} & corner_response[bank]);
    end
  end

  assign idx_rsp_valid = |corner_rsp_valid;
  assign {idx_rsp_hit, idx_rsp_way, idx_rsp_block, idx_rsp_ecc} = response;

  // Report the index ready once every bank is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_ready <= 1'b0;
    end else begin
      index_ready <= &corner_ready;
    end
  end

  // Count ECC findings of the probes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      corrected_event <= idx_rsp_valid && idx_rsp_ecc[0];
      uncorrectable_event <= idx_rsp_valid && idx_rsp_ecc[1];
    end
  end

endmodule
