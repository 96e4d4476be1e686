// Four-state reset check results

package xcheck_pkg;

  int    passed = 0;
  int    failed = 0;

  // Outputs watched each cycle
  string watch_name [int];
  int    watch_samples [int];
  int    watch_unknown [int];
  int    watch_first [int];
  int    watch_last [int];

  // SRAM sweep, answered by every bound probe
  event  sweep;
  string sweep_pattern;
  int    macros_swept = 0;
  int    macros_unknown = 0;

  // Count one check
  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("xcheck: pass  %s", what);
    end else begin
      failed++;
      $display("xcheck: FAIL  %s", what);
    end
  endfunction

  // Sample one output, counting it only where qualified
  function automatic void watch(int id, string name, logic [511:0] value, bit qualified, int cycle);
    if (!watch_name.exists(id)) begin
      watch_name[id] = name;
      watch_samples[id] = 0;
      watch_unknown[id] = 0;
      watch_first[id] = -1;
      watch_last[id] = -1;
    end
    if (!qualified) return;
    watch_samples[id]++;
    if ($isunknown(value)) begin
      watch_unknown[id]++;
      if (watch_first[id] < 0) watch_first[id] = cycle;
      watch_last[id] = cycle;
    end
  endfunction

  // Turn every watched output into one check
  function automatic void report_watches(int first_cycle, int last_cycle);
    foreach (watch_name[id]) begin
      if (watch_samples[id] == 0) begin
        $display("xcheck: --    %s never qualified, not counted", watch_name[id]);
      end else if (watch_unknown[id] == 0) begin
        check(1'b1, $sformatf("%s known in cycles %0d to %0d (%0d samples)",
                        watch_name[id], first_cycle, last_cycle, watch_samples[id]));
      end else begin
        check(0, $sformatf("%s unknown in %0d of %0d samples, from cycle %0d to %0d",
                           watch_name[id], watch_unknown[id], watch_samples[id], watch_first[id],
                           watch_last[id]));
      end
    end
  endfunction

  // Print the closing lines
  function automatic void finish();
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("PASS");
    else $display("FAIL");
  endfunction

endpackage
