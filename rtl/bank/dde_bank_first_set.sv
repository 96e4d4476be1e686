// First set bit

module dde_bank_first_set #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  assign grant[0] = request[0];

  // Look at every lower bit at once to keep the tree shallow
  for (genvar index = 1; index < WIDTH; index++) begin : g_grant
    assign grant[index] = request[index] && !(|request[index-1:0]);
  end

  assign any = |request;

endmodule
