  // Ports with asynchronous loads are driven from module processes, which
  // the simulator schedules correctly, and only requested from here.
  function automatic void drive_reset_dp(logic level);
    reset_dp_level = level;
    -> reset_change;
  endfunction

  function automatic void drive_reset_obs(logic level);
    reset_obs_level = level;
    -> reset_change;
  endfunction

  // Gate-level runs fill variables without an initial value with random
  // data, so every table the scoreboard reads is cleared first.
  function automatic void clear_state();
    for (int n = 0; n < LOG_SIZE; n++) begin
      in_log[n] = '0;
      in_sequence[n] = -1;
      in_accepted[n] = 1'b0;
      in_epoch[n] = 0;
      out_log[n] = '0;
      out_epoch[n] = 0;
      out_reset_age[n] = 0;
      expect_drive[n] = '0;
      expect_drive_set[n] = 1'b0;
      expect_drive_epoch[n] = 0;
      expect_sts[n] = '0;
      expect_sts_known[n] = 1'b0;
      expect_sts_set[n] = 1'b0;
      expect_sts_mask[n] = '0;
      expect_sts_epoch[n] = 0;
    end
    for (int n = 0; n < SENT_SIZE; n++) begin
      sent_word[n] = '0;
      sent_time[n] = 0.0;
      sent_cycle[n] = -1;
    end
    for (int b = 0; b < 3; b++) drive_count[b] = 0;
    located_word = 0;
    true_lag = 0;
    capture_trigger = 0;
    trigger_time = 0.0;
  endfunction

  task automatic start_clocks();
    real period;
    int unsigned draws;
    clear_state();
    if ($value$plusargs("period_ns=%f", period)) begin
      dp_period_ns = period;
      obs_period_ns = 2.0 * period;
    end
    if (!$value$plusargs("mismatches=%d", mismatch_limit)) mismatch_limit = 12;
    run_seed = 1;
    foreach (test_name[i]) run_seed = run_seed * 31 + int'(test_name[i]);
    if ($value$plusargs("draws=%d", draws)) run_seed = run_seed + draws;
    void'($urandom(run_seed));
    obs_phase_ns = 0.05 + real'($urandom_range(1700)) / 1000.0;
    -> clocks_start;
    fork
      watchdog();
    join_none
  endtask

  task automatic watchdog();
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog at %0.1f ns", $realtime));
    $finish;
  endtask

  // The simulator stops at the first $error unless its error limit is
  // raised, which is how later mismatches of a run can be seen.
  function automatic void fail(string message);
    error_count++;
    failures_shown++;
    if (failures_shown > 400 + mismatch_limit) return;
    $display("%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // scoreboard mismatches, of which the first few are shown
  function automatic void mismatch(string message);
    mismatch_count++;
    if (mismatch_count > mismatch_limit) begin
      error_count++;
      if (mismatch_count == mismatch_limit + 1) note("further scoreboard mismatches are counted, not shown");
      return;
    end
    fail(message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void figure_time(string name);
    $display("FIGURE %s %0d", name, longint'($realtime));
  endfunction
