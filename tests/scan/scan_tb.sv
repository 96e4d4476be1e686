// Scan shift testbench

`ifndef SCAN_DUT
`define SCAN_DUT dde_bank
`endif

module scan_tb;

  localparam int CHAINS = 8;
  localparam time PERIOD = 5ns;

  logic             clk = 1'b0;
  logic             axil_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b1;
  logic [7:0]       scan_in = '0;
  wire  [7:0]       scan_out;

  int               length [CHAINS];
  bit               invert [CHAINS];
  bit               traced [CHAINS];
  int               depth;
  int               passed;
  int               failed;

  // Shift clocks, both at the shift period
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axil_clk = ~axil_clk;

  `SCAN_DUT u_dut (
    .clk(clk),
`ifdef SCAN_TWO_CLOCKS
    .axil_clk(axil_clk),
    .axil_rst_n(rst_n),
`endif
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Count one check
  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("scan: pass  %s", what);
    end else begin
      failed++;
      $display("scan: FAIL  %s", what);
    end
  endfunction

  // Shift one column of bits in at the falling edge, read the outputs there
  task automatic shift(input logic [7:0] bits, output logic [7:0] seen);
    @(negedge clk);
    scan_in = bits;
    seen = scan_out;
  endtask

  // Shift a pattern through every chain and compare what comes out
  task automatic run_pattern(string name, ref logic [7:0] pattern []);
    logic [7:0] seen [];
    int         wrong [CHAINS];
    int         first_wrong [CHAINS];

    seen = new[pattern.size()];
    for (int cycle = 0; cycle < pattern.size(); cycle++) begin
      shift(pattern[cycle], seen[cycle]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      if (!traced[chain]) continue;
      for (int cycle = length[chain]; cycle < pattern.size(); cycle++) begin
        if (seen[cycle][chain] !== (pattern[cycle - length[chain]][chain] ^ invert[chain])) begin
          if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          wrong[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!traced[chain]) begin
        check(0, $sformatf("chain %0d %s: no length from the netlist", chain, name));
      end else if (wrong[chain] == 0) begin
        check(1, $sformatf("chain %0d %s: %0d bits out as shifted in",
                           chain, name, pattern.size() - length[chain]));
      end else begin
        check(0, $sformatf("chain %0d %s: %0d bits wrong, first at shift %0d (saw %b)",
                           chain, name, wrong[chain], first_wrong[chain],
                           seen[first_wrong[chain]][chain]));
      end
    end
  endtask

  initial begin
    logic [7:0] pattern [];
    logic [7:0] seen [];
    logic [7:0] baseline;
    int         arrival [CHAINS];
    bit         known [CHAINS];
    int         longest;
    logic [31:0] state;

    passed = 0;
    failed = 0;

    // Take each chain's length and parity from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      traced[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), length[chain]);
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) invert[chain] = value[0];
      else traced[chain] = 0;
      if (traced[chain] && length[chain] > longest) longest = length[chain];
    end
    // Without any trace, flush for as many shifts as the netlists have flops
    if (longest > 0) depth = longest;
    else if (!$value$plusargs("depth=%d", depth)) depth = 0;
    depth += 32;
    $display("scan: longest traced chain %0d flops, flush of %0d shifts", longest, depth);

    // Flush with zeros, then walk a one through every chain
    repeat (depth) shift(8'h00, baseline);
    shift(8'h00, baseline);
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain] = -1;
      known[chain] = !$isunknown(baseline[chain]);
    end
    seen = new[depth + 1];
    shift(8'hff, seen[0]);
    for (int cycle = 1; cycle <= depth; cycle++) begin
      shift(8'h00, seen[cycle]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle <= depth; cycle++) begin
        if ($isunknown(seen[cycle][chain])) known[chain] = 0;
        else if (seen[cycle][chain] !== baseline[chain] && arrival[chain] < 0) arrival[chain] = cycle;
      end
      if (!known[chain]) begin
        check(0, $sformatf("chain %0d flush: output still unknown after %0d zeros", chain, depth));
      end else if (arrival[chain] < 0) begin
        check(0, $sformatf("chain %0d flush: the walking one never came out", chain));
      end else if (!traced[chain]) begin
        check(0, $sformatf("chain %0d flush: measured %0d flops, %s, netlist length unknown",
                           chain, arrival[chain], baseline[chain] ? "inverting" : "non-inverting"));
      end else begin
        check(arrival[chain] == length[chain] && baseline[chain] == invert[chain],
              $sformatf("chain %0d flush: measured %0d flops, %s (netlist %0d, %s)",
                        chain, arrival[chain], baseline[chain] ? "inverting" : "non-inverting",
                        length[chain], invert[chain] ? "inverting" : "non-inverting"));
      end
    end

    // Compare patterns only against traced lengths
    if (longest == 0) begin
      $display("scan: no chain traced, patterns not shifted");
      $display("scan: %0d passed, %0d failed", passed, failed);
      $display("FAIL");
      $finish;
    end

    // Alternate ones and zeros, opposite phase on neighbouring chains
    pattern = new[2 * depth];
    for (int cycle = 0; cycle < pattern.size(); cycle++) begin
      pattern[cycle] = cycle % 2 ? 8'h55 : 8'haa;
    end
    run_pattern("alternating", pattern);

    // Walk a zero through a field of ones
    for (int cycle = 0; cycle < pattern.size(); cycle++) begin
      pattern[cycle] = cycle == 16 ? 8'h00 : 8'hff;
    end
    run_pattern("walking zero", pattern);

    // Shift a pseudo-random stream, different on every chain
    state = 32'hace1_2468;
    for (int cycle = 0; cycle < pattern.size(); cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[cycle][chain] = state[0];
      end
    end
    run_pattern("random", pattern);

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
