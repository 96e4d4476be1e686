// Index pipeline

module dde_bank_index
  import dde_pkg::*;
#(
  parameter int WAYS = 16,
  localparam int RAMS = (WAYS + 1) / 2
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              idx_req_valid,
  input  logic [1:0]        idx_req_op,
  input  logic [7:0]        idx_req_bucket,
  input  logic [21:0]       idx_req_tag,
  input  logic [31:0]       idx_req_block,
  input  logic [3:0]        idx_req_way,
  output logic              idx_rsp_valid,
  output logic              idx_rsp_hit,
  output logic [3:0]        idx_rsp_way,
  output logic [31:0]       idx_rsp_block,
  output logic [1:0]        idx_rsp_ecc,

  input  logic              clear_active,
  input  logic [7:0]        clear_row,

  output logic              ram_enable,
  output logic              ram_write,
  output logic [7:0]        ram_address,
  output logic [RAMS*128-1:0] ram_write_data,
  input  logic [RAMS*128-1:0] ram_read_data
);

  // Fields of a way
  localparam int VALID = 56;
  localparam int AGE = 54;
  localparam int BLOCK = 22;
  localparam int TAG = 0;

  // Request stage
  logic              request_valid;
  logic [1:0]        request_op;
  logic [7:0]        request_bucket;
  logic [21:0]       request_tag;
  logic [31:0]       request_block;
  logic [3:0]        request_way;

  // Operands of the read-modify-write in flight
  logic [7:0]        rmw_bucket;
  logic [21:0]       rmw_tag;
  logic [31:0]       rmw_block;
  logic [3:0]        rmw_way;

  // Access stage
  logic              access_valid;
  logic [1:0]        access_op;
  logic [21:0]       access_tag;

  // Row stage
  logic              row_valid;
  logic [1:0]        row_op;
  logic [21:0]       row_tag;
  logic [WAYS*64-1:0] row_data;

  // Correct stage
  logic [WAYS-1:0][63:0] decoded_codeword;
  logic [WAYS-1:0]   decoded_corrected;
  logic [WAYS-1:0]   decoded_uncorrectable;
  logic              correct_valid;
  logic [1:0]        correct_op;
  logic [21:0]       correct_tag;
  logic [WAYS-1:0][63:0] correct_codeword;
  logic [WAYS-1:0]   correct_corrected;
  logic [WAYS-1:0]   correct_uncorrectable;

  // Compare stage
  logic [WAYS-1:0]   live;
  logic [WAYS-1:0]   hit;
  logic [2:0]        age_present;
  logic [1:0]        min_age;
  logic [WAYS-1:0]   oldest;
  logic              compare_valid;
  logic [1:0]        compare_op;
  logic [WAYS-1:0][63:0] compare_codeword;
  logic [WAYS-1:0]   compare_uncorrectable;
  logic [WAYS-1:0]   compare_hit;
  logic [WAYS-1:0]   compare_free;
  logic [WAYS-1:0]   compare_oldest;
  logic [1:0]        compare_min_age;
  logic [1:0]        compare_ecc;

  // Select stage
  logic [WAYS-1:0]   first_hit;
  logic              any_hit;
  logic [WAYS-1:0]   target;
  logic              lower_ages;
  logic [3:0]        hit_way;
  logic [31:0]       hit_block;
  logic [WAYS-1:0][56:0] new_data;
  logic              select_valid;
  logic [WAYS-1:0][56:0] select_data;
  logic [WAYS-1:0][6:0] select_check;
  logic [WAYS-1:0]   select_keep;

  // Write stage
  logic [WAYS-1:0][63:0] encoded_codeword;
  logic              write_valid;
  logic [7:0]        write_bucket;
  logic [WAYS*64-1:0] write_row;

  // Input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= idx_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op <= idx_req_op;
    request_bucket <= idx_req_bucket;
    request_tag <= idx_req_tag;
    request_block <= idx_req_block;
    request_way <= idx_req_way;
  end

  // Hold the insert or touch operands until the write. The RMW gap keeps
  // the next one out until this one has been written.
  always_ff @(posedge clk) begin
    if (request_valid && request_op != OP_PROBE) begin
      rmw_bucket <= request_bucket;
      rmw_tag <= request_tag;
      rmw_block <= request_block;
      rmw_way <= request_way;
    end
  end

  // Share the port between the read of a request and the write-back
  assign ram_enable = request_valid || write_valid;
  assign ram_write = write_valid;
  assign ram_address = write_valid ? write_bucket : request_bucket;

  // Zero-extend to cover the unused half-word at odd WAYS
  assign ram_write_data = (RAMS*128)'(write_row);

  // Access stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_op <= request_op;
    access_tag <= request_tag;
  end

  // Row stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_op <= access_op;
    row_tag <= access_tag;
  end

  // The row, correct and compare stages load every cycle. Their sources hold
  // while the SRAM is idle, and an enable would cost a level in the
  // decoder's stage.
  always_ff @(posedge clk) begin
    row_data <= ram_read_data[WAYS*64-1:0];
  end

  // Correct stage
  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    secded_decode u_decode (
      .codeword(row_data[way*64 +: 64]),
      .corrected_codeword(decoded_codeword[way]),
      .corrected(decoded_corrected[way]),
      .uncorrectable(decoded_uncorrectable[way])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    correct_op <= row_op;
    correct_tag <= row_tag;
  end

  always_ff @(posedge clk) begin
    correct_codeword <= decoded_codeword;
    correct_corrected <= decoded_corrected;
    correct_uncorrectable <= decoded_uncorrectable;
  end

  // Compare tags
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign live[way] = correct_codeword[way][VALID] && !correct_uncorrectable[way];
    assign hit[way] = live[way] && correct_codeword[way][TAG +: 22] == correct_tag;
  end

  // Find the lowest age among live ways
  always_comb begin
    age_present = 3'b000;
    for (int way = 0; way < WAYS; way++) begin
      for (int age = 0; age < 3; age++) begin
        if (live[way] && correct_codeword[way][AGE +: 2] == 2'(age)) begin
          age_present[age] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (age_present[0]) begin
      min_age = 2'd0;
    end else if (age_present[1]) begin
      min_age = 2'd1;
    end else if (age_present[2]) begin
      min_age = 2'd2;
    end else begin
      min_age = 2'd3;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_oldest
    assign oldest[way] = live[way] && correct_codeword[way][AGE +: 2] == min_age;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= correct_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_op <= correct_op;
  end

  always_ff @(posedge clk) begin
    compare_codeword <= correct_codeword;
    compare_uncorrectable <= correct_uncorrectable;
    compare_hit <= hit;
    compare_free <= ~live;
    compare_oldest <= oldest;
    compare_min_age <= min_age;
    compare_ecc <= {|correct_uncorrectable, |correct_corrected};
  end

  // Choose the way
  dde_bank_victim #(
    .WAYS(WAYS)
  ) u_victim (
    .insert(compare_op == OP_INSERT),
    .touch_way(rmw_way),
    .hit(compare_hit),
    .free(compare_free),
    .oldest(compare_oldest),
    .first_hit(first_hit),
    .any_hit(any_hit),
    .target(target),
    .lower_ages(lower_ages)
  );

  // Read out the first hit
  always_comb begin
    hit_way = 4'd0;
    hit_block = 32'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (first_hit[way]) begin
        hit_way = hit_way | 4'(way);
        hit_block = hit_block | compare_codeword[way][BLOCK +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idx_rsp_valid <= 1'b0;
    end else begin
      idx_rsp_valid <= compare_valid && compare_op == OP_PROBE;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_op == OP_PROBE) begin
      idx_rsp_hit <= any_hit;
      idx_rsp_way <= hit_way;
      idx_rsp_block <= hit_block;
      idx_rsp_ecc <= compare_ecc;
    end
  end

  // Build the new row
  for (genvar way = 0; way < WAYS; way++) begin : g_update
    logic [56:0] old_data;
    logic [1:0]  lowered_age;
    logic [56:0] entry;

    assign old_data = compare_codeword[way][56:0];
    assign lowered_age = old_data[AGE +: 2] - compare_min_age;

    always_comb begin
      if (compare_op == OP_INSERT) begin
        entry = {1'b1, 2'd3, rmw_block, rmw_tag};
      end else begin
        entry = {1'b1, 2'd3, old_data[BLOCK +: 32], old_data[TAG +: 22]};
      end
    end

    always_comb begin
      if (target[way]) begin
        new_data[way] = entry;
      end else if (lower_ages) begin
        new_data[way] = {old_data[VALID], lowered_age, old_data[BLOCK +: 32], old_data[TAG +: 22]};
      end else begin
        new_data[way] = old_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid && compare_op != OP_PROBE;
    end
  end

  // Uncorrectable ways go back as read unless they are replaced
  always_ff @(posedge clk) begin
    if (compare_valid && compare_op != OP_PROBE) begin
      for (int way = 0; way < WAYS; way++) begin
        select_data[way] <= new_data[way];
        select_check[way] <= compare_codeword[way][63:57];
        select_keep[way] <= compare_uncorrectable[way] && !target[way];
      end
    end
  end

  // Encode the new row
  for (genvar way = 0; way < WAYS; way++) begin : g_encode
    secded_encode u_encode (
      .data(select_data[way]),
      .codeword(encoded_codeword[way])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= select_valid || clear_active;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid || clear_active) begin
      if (clear_active) begin
        write_bucket <= clear_row;
      end else begin
        write_bucket <= rmw_bucket;
      end
      for (int way = 0; way < WAYS; way++) begin
        if (clear_active) begin
          write_row[way*64 +: 64] <= 64'd0;
        end else if (select_keep[way]) begin
          write_row[way*64 +: 64] <= {select_check[way], select_data[way]};
        end else begin
          write_row[way*64 +: 64] <= encoded_codeword[way];
        end
      end
    end
  end

  // Check only once a reset has acted
  // A random start state breaks the rules below until a reset of eight
  // cycles has reached every level. Synthesis drops this count, which
  // drives no logic.
  int unsigned reset_cycles;
  bit          reset_seen;

  initial begin
    reset_cycles = 0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_n == 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  // Reads and writes never meet at the port
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(request_valid && write_valid))
    else $error("index read and write in one cycle");

endmodule
