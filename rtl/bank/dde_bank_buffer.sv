// Buffer quarter port

module dde_bank_buffer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         buf_valid,
  input  logic         buf_write,
  input  logic [8:0]   buf_row,
  input  logic [255:0] buf_write_data,
  output logic         buf_read_valid,
  output logic [255:0] buf_read_data,

  output logic [3:0]   ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [255:0] ram_write_data,
  input  logic [511:0] ram_read_data
);

  logic         request_valid;
  logic         request_write;
  logic [8:0]   request_row;
  logic [255:0] request_data;
  logic         read_valid;
  logic         read_rank;

  // Input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= buf_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= buf_write;
    request_row <= buf_row;
    request_data <= buf_write_data;
  end

  // Access both halves of the addressed rank
  for (genvar ram = 0; ram < 4; ram++) begin : g_enable
    assign ram_enable[ram] = request_valid && request_row[8] == 1'(ram / 2);
  end

  assign ram_write = request_write;
  assign ram_address = request_row[7:0];
  assign ram_write_data = request_data;

  // Track reads through the macro
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    read_rank <= request_row[8];
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buf_read_valid <= 1'b0;
    end else begin
      buf_read_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      buf_read_data <= read_rank ? ram_read_data[511:256] : ram_read_data[255:0];
    end
  end

endmodule
