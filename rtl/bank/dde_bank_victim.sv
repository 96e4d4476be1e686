// Index way choice

module dde_bank_victim #(
  parameter int WAYS = 16
) (
  input  logic            insert,
  input  logic [3:0]      touch_way,
  input  logic [WAYS-1:0] hit,
  input  logic [WAYS-1:0] free,
  input  logic [WAYS-1:0] oldest,
  output logic [WAYS-1:0] first_hit,
  output logic            any_hit,
  output logic [WAYS-1:0] target,
  output logic            lower_ages
);

  logic [WAYS-1:0] first_free;
  logic            any_free;
  logic [WAYS-1:0] first_oldest;
  logic [WAYS-1:0] insert_target;
  logic [WAYS-1:0] touch_target;

  dde_bank_first_set #(
    .WIDTH(WAYS)
  ) u_first_hit (
    .request(hit),
    .grant(first_hit),
    .any(any_hit)
  );

  dde_bank_first_set #(
    .WIDTH(WAYS)
  ) u_first_free (
    .request(free),
    .grant(first_free),
    .any(any_free)
  );

  dde_bank_first_set #(
    .WIDTH(WAYS)
  ) u_first_oldest (
    .request(oldest),
    .grant(first_oldest),
    .any()
  );

  // Insert into the way holding the tag, else a free way, else the oldest
  always_comb begin
    if (any_hit) begin
      insert_target = first_hit;
    end else if (any_free) begin
      insert_target = first_free;
    end else begin
      insert_target = first_oldest;
    end
  end

  // Touch only the named way, and only while it still holds the tag
  for (genvar way = 0; way < WAYS; way++) begin : g_touch
    assign touch_target[way] = hit[way] && touch_way == 4'(way);
  end

  assign target = insert ? insert_target : touch_target;

  // Age the bucket when the oldest way is replaced
  assign lower_ages = insert && !any_hit && !any_free;

endmodule
