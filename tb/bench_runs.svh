  // Resets fall and rise between clk_dp edges. Slots queued before the
  // release are offered to the design in reset, so queue nothing early.
  task automatic reset_domains(bit dp, bit obs, real hold_ns);
    @(slot_tick);
    #(dp_period_ns / 4.0);
    if (dp) drive_reset_dp(1'b0);
    if (obs) drive_reset_obs(1'b0);
    #(hold_ns);
    @(slot_tick);
    #(dp_period_ns / 4.0);
    if (dp) drive_reset_dp(1'b1);
    if (obs) drive_reset_obs(1'b1);
  endtask

  task automatic power_up();
    drive_reset_dp(1'b0);
    drive_reset_obs(1'b0);
    wait_slots(40);
    reset_domains(1'b1, 1'b1, 30.0);
    wait_slots(4);
  endtask

  task automatic setup_registers();
    make_breakpoints();
    queue_breakpoints();
    queue_coefficients(1, -1024, 9216, 9216, -1024);
    queue_coefficients(2, -512, 12800, 4608, -512);
    queue_write(ADDR_OBS_DELAY, 16'(obs_delay));
    queue_write(ADDR_LAG_NOMINAL, 16'(lag_nominal));
    drain();
  endtask

  // bank 1 gets image a and is made active, bank 0 gets image b
  task automatic setup_tables(int variant_a, int variant_b);
    make_image(variant_a, image_a);
    make_image(variant_b, image_b);
    queue_table_image(image_a);
    queue_write(ADDR_CTRL, SWAP);
    queue_table_image(image_b);
    drain();
  endtask

  task automatic amplifier_setup();
    amplifier.set_gain(0, 19000, 1200);
    amplifier.set_gain(1, 17500, -2100);
    amplifier.set_gain(2, 16000, 2600);
    amplifier.compression = 0.08;
    amplifier.delay = 3;
  endtask

  task automatic finish_run();
    drain();
    wait_slots(40);
    settle(edge_count - 20);
    note($sformatf("%0d drives and %0d status bytes checked", drives_checked, reads_checked));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // fill 0 keeps the capture empty, 1 fills it with samples, 2 fills every
  // slot but the 128 entries that the lag search reads at lag_nominal
  task automatic capture(logic [15:0] bits, int fill, output int trigger, output int done);
    int mark;
    int entry;
    int k;
    logic [7:0] status;
    stream_on = 1'b0;
    drain();
    check_hold = edge_count + 500;
    queue_write(ADDR_CTRL, CAPTURE | bits);
    mark = mark_last();
    if (fill == 1) queue_tones(512);
    else if (fill == 2) begin
      k = 0;
      for (int n = 0; n < 512; n++) begin
        entry = (k < 128) ? 32 + k * (476 - lag_nominal) / 127 : 512;
        if (n == entry) begin
          queue_empty();
          k++;
        end else queue_tone_sample();
      end
    end else queue_empty(512);
    slot_of(mark, trigger);
    trigger_time = $realtime;
    capture_trigger = trigger;
    drain();
    poll_status(ST_CAPTURED, 1'b1, 400, done, status);
    capture_done_at[done] = 1'b1;
    check_hold = done;
    if (done - trigger < 512 + 2 * obs_delay || done - trigger > 512 + 2 * obs_delay + 40)
      fail($sformatf("capture of slot %0d completed after %0d cycles, expected %0d plus synchronizers",
                     trigger, done - trigger, 512 + 2 * obs_delay));
    note($sformatf("capture from slot %0d complete in slot %0d (%0d cycles)", trigger, done, done - trigger));

    // the update starts one cycle after CAPTURED rises, so UPDATING is
    // left unjudged in the reads next to the rise
    if (bits & AUTO)
      for (int s = done - 1; s <= done + 3; s++) status_mask_at[s] = ~(8'h01 << ST_UPDATING);
  endtask

  // Read the observation window back, find it in the sent stream and give
  // it to the model for the capture that completed in slot done.
  task automatic load_capture(int done, output window_t window);
    int offset;
    read_observation_window(window);
    offset = locate_window(window, trigger_time, 64);
    if (offset < 0) fail("observation memories do not hold 256 consecutive words of the stream");
    if (sent_cycle[located_word % SENT_SIZE] >= 0)
      true_lag = amplifier.delay + 19 + capture_trigger - sent_cycle[located_word % SENT_SIZE];
    note($sformatf("observation capture starts %0d words after the trigger, observation lag %0d samples",
                   offset, true_lag));
    observation_windows.push_back(window);
    observation_at[done] = observation_windows.size() - 1;
  endtask

  // Poll UPDATING until it falls and let the model end the update there;
  // the sticky bits and BANK may settle a cycle or two apart.
  task automatic finish_update_by_status(output int done);
    logic [7:0] status;
    if (check_hold > edge_count) check_hold = edge_count;
    poll_status(ST_UPDATING, 1'b0, 20000, done, status);
    update_done_at[done] = 1'b1;
    for (int s = done - 3; s <= done + 3; s++) status_mask_at[s] = 8'h3a;
    note($sformatf("update ended by slot %0d, STATUS %h", done, status));
  endtask

  // First slot whose carrier drive follows the new tables. Slots before it
  // must match the old tables wherever the two differ, and slots after it
  // the new ones; the model then checks every drive with the swap there.
  // exact is cleared where the swap lies between two slots further apart.
  function automatic int find_swap(int from, int to, image_t old_image, image_t new_image, output bit exact);
    int last_old;
    int first_new;
    slot_word_t item;
    segment_t seg;
    sample_t expect_old;
    sample_t expect_new;
    sample_t seen;
    last_old = from - 1;
    first_new = -1;
    for (int p = from; p < to; p++) begin
      item = in_log[ring(p)];
      if (!in_accepted[ring(p)] || !item.valid || item.user) continue;
      seg = find_segment(item.data[41:28], model.bp, model.rw);
      expect_old = branch_product(old_image[0][seg.k], seg.offset, item.data[27:0]);
      expect_new = branch_product(new_image[0][seg.k], seg.offset, item.data[27:0]);
      if (expect_old == expect_new) continue;
      seen = out_log[ring(p + 18)].car;
      if (seen == expect_old && first_new < 0) last_old = p;
      else if (seen == expect_new && first_new < 0) first_new = p;
      else if (seen == expect_new) ;
      else if (seen == expect_old)
        fail($sformatf("carrier drive of slot %0d follows the old tables after slot %0d followed the new",
                       p, first_new));
      else
        fail($sformatf("carrier drive of slot %0d is %s, neither the old tables' %s nor the new ones' %s",
                       p, drive_text(seen), drive_text(expect_old), drive_text(expect_new)));
    end
    exact = first_new - last_old == 1;
    if (first_new < 0) return -1;
    if (!exact)
      note($sformatf("swap lies between slots %0d and %0d; the later one is taken", last_old + 1, first_new));
    return first_new;
  endfunction

  // cycles from an isolated sample to its drives
  task automatic measure_latency(output int latency);
    int mark;
    int slot;
    queue_empty(30);
    queue_tone_sample();
    mark = mark_last();
    queue_empty(30);
    slot_of(mark, slot);
    drain();
    latency = -1;
    for (int c = slot; c < slot + 30 && latency < 0; c++)
      if (out_log[ring(c)].car_valid) latency = c - slot;
    if (latency < 0) fail($sformatf("no drive for the sample of slot %0d", slot));
    if (!out_log[ring(slot + latency)].pk1_valid || !out_log[ring(slot + latency)].pk2_valid)
      fail("the three drives of one sample leave in different cycles");
  endtask

  // valid drives per 1,000 cycles on the weakest branch
  task automatic measure_rate(int cycles, output longint per_kcycle);
    longint start [3];
    longint least;
    start = drive_count;
    wait_slots(cycles);
    least = cycles;
    for (int b = 0; b < 3; b++)
      if (drive_count[b] - start[b] < least) least = drive_count[b] - start[b];
    per_kcycle = least * 1000 / cycles;
  endtask

  // node gains of two images, with the first node that differs
  function automatic int first_gain_change(image_t previous, image_t after, int branch, int from, int to);
    for (int n = from; n <= to; n++)
      if (previous[branch][n][31:0] !== after[branch][n][31:0]) return n;
    return -1;
  endfunction

  function automatic string word_text(logic [63:0] word);
    return $sformatf("gain (%0d, %0d) slope (%0d, %0d)", $signed(word[15:0]), $signed(word[31:16]),
                     $signed(word[47:32]), $signed(word[63:48]));
  endfunction

  // the model's intermediate results of the last update, for a report
  function automatic void describe_update(int node);
    dse_solver_model solver;
    solver = model.last_update;
    if (solver == null) return;
    note($sformatf("model update: lag %0d (index %0d), F %0d, B %0d, f %0d, taps %0d %0d %0d %0d, samples %0d to %0d, skipped %0b",
                   solver.lag, solver.best_index, solver.position, solver.whole, solver.fraction, solver.tap[0],
                   solver.tap[1], solver.tap[2], solver.tap[3], solver.first_sample, solver.last_sample, solver.skipped));
    if (node < 0) return;
    note($sformatf("model node %0d: count %0d, kept %0b, shift %0d, diagonals %0d %0d %0d", node,
                   solver.count[node], solver.kept[node], solver.shift[node], solver.diagonal[node][0],
                   solver.diagonal[node][1], solver.diagonal[node][2]));
    for (int b = 0; b < 3; b++)
      note($sformatf("model node %0d branch %0d: held %0b, correction (%0d, %0d), gain (%0d, %0d) to (%0d, %0d)",
                     node, b, solver.held[node][b], solver.correction[node][b].re, solver.correction[node][b].im,
                     $signed(solver.gain[b][node].i), $signed(solver.gain[b][node].q),
                     $signed(solver.new_gain[b][node].i), $signed(solver.new_gain[b][node].q)));
  endfunction

  // Compare a table image read from the design with the model's bank,
  // before the scoreboard reaches the reads, to name the first node.
  function automatic void compare_image(string what, image_t seen, logic bank);
    logic [63:0] expected;
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 32; n++) begin
        expected = model.tables[b][{bank, 5'(n)}];
        if (model.table_known[b][{bank, 5'(n)}] && seen[b][n] !== expected) begin
          describe_update(n);
          fail($sformatf("%s: table %0d node %0d bank %0d: expected %s, got %s", what, b, n, bank,
                         word_text(expected), word_text(seen[b][n])));
          return;
        end
      end
  endfunction

  task automatic release_hold();
    check_hold = 32'h7fffffff;
  endtask

  // runs

  task automatic run_idle();
    logic [15:0] status;
    power_up();
    setup_registers();
    setup_tables(0, 1);
    wait_slots(200);
    figure_time("idle_start_ns");
    for (int n = 0; n < 6; n++) begin
      wait_slots(500);
      read_status(status);
      if (status[ST_BANK] !== 1'b1) fail("BANK changed while idle");
    end
    figure_time("idle_end_ns");
  endtask

  task automatic run_config();
    logic [15:0] value;
    logic [7:0] data [$];
    logic [15:0] addresses [$];
    window_t window;
    int trigger;
    int done;

    // first accepted slot after power-up: the write before it is ignored
    drive_reset_dp(1'b0);
    drive_reset_obs(1'b0);
    wait_slots(30);
    @(slot_tick);
    #(dp_period_ns / 4.0);
    queue_write(ADDR_LAG_NOMINAL, 16'h002a);
    void'(queue_read(ADDR_LAG_NOMINAL));
    void'(queue_read(ADDR_STATUS));
    void'(queue_read(ADDR_SWEEPS));
    drive_reset_dp(1'b1);
    drive_reset_obs(1'b1);
    drain();
    wait_slots(12);

    // every byte of the register page at reset, with no samples flowing
    for (int a = 0; a < 256; a++) addresses.push_back(16'(a));
    read_bytes(addresses, data);

    // write and read back every register, then the read-only and unmapped ones
    for (int a = 0; a < 256; a += 2) begin
      if (a == 16'h0080 || a == 16'h00c8) continue;
      queue_write(16'(a), 16'($urandom));
    end
    queue_write(16'h0087, 16'h0123);
    foreach (addresses[n]) void'(queue_read(addresses[n]));
    drain();
    foreach (addresses[n]) begin
      if (addresses[n] == 16'h0080 || addresses[n] == 16'h00c8) continue;
      queue_write(addresses[n] + 16'h0f00, 16'hffff);
      queue_write(addresses[n] + 16'h4000, 16'hffff);
    end
    queue_write(16'h1008, 16'h5555);
    queue_write(16'h2010, 16'h5555);
    queue_write(16'h3010, 16'h5555);
    queue_write(16'hfffe, 16'h5555);
    read_bytes(addresses, data);
    addresses = {};
    for (int a = 32'h0100; a < 32'h1000; a += 32'h00f3) addresses.push_back(16'(a));
    for (int a = 32'h3800; a < 32'h10000; a += 32'h0b35) addresses.push_back(16'(a));
    addresses.push_back(16'h1600);
    addresses.push_back(16'h17ff);
    read_bytes(addresses, data);

    // CTRL keeps AUTO only
    write_register(ADDR_CTRL, AUTO);
    read_register(ADDR_CTRL, value);
    write_register(ADDR_CTRL, 16'h0000);

    // working set-up and both banks of every table through the window;
    // the captures of this run start with no observation delay
    obs_delay = 0;
    setup_registers();
    setup_tables(0, 1);
    read_table_image(1'b0, image_b);
    read_table_image(1'b1, image_a);

    // a table write is seen by a read in the very next slot
    queue_table_write(0, 7, 64'h0123_4567_89ab_cdef);
    for (int y = 0; y < 8; y++) void'(queue_read(table_address(0, 1'b0, 7, y)));
    drain();
    wait_slots(12);

    // refused while a capture owns the shadow banks
    queue_write(ADDR_CTRL, CAPTURE);
    trigger = mark_last();
    queue_empty(20);
    queue_table_write(1, 9, 64'hdead_beef_dead_beef);
    queue_write(ADDR_CTRL, SWAP);
    queue_write(ADDR_CTRL, UPDATE);
    queue_write(ADDR_CTRL, CAPTURE);
    void'(queue_read(REF_BASE + 16'h0010));
    void'(queue_read(OBS_BASE + 16'h0410));
    void'(queue_read(ADDR_STATUS));
    for (int y = 0; y < 8; y++) void'(queue_read(table_address(1, 1'b0, 9, y)));
    queue_write(ADDR_CTRL, CLEAR);
    void'(queue_read(ADDR_STATUS));
    slot_of(trigger, trigger);
    trigger_time = $realtime;
    capture_trigger = trigger;
    drain();
    check_hold = edge_count + 300;
    queue_empty(400);
    drain();
    begin
      logic [7:0] status;
      poll_status(ST_CAPTURED, 1'b1, 400, done, status);
    end
    capture_done_at[done] = 1'b1;
    check_hold = done;
    load_capture(done, window);
    release_hold();

    // refused while an update owns them; an empty reference window skips
    queue_write(ADDR_CTRL, UPDATE);
    queue_empty(30);
    queue_table_write(2, 4, 64'hdead_beef_dead_beef);
    queue_write(ADDR_CTRL, SWAP);
    queue_write(ADDR_CTRL, UPDATE);
    queue_write(ADDR_CTRL, CAPTURE);
    void'(queue_read(REF_BASE + 16'h0020));
    void'(queue_read(OBS_BASE + 16'h0020));
    drain();
    check_hold = edge_count;
    finish_update_by_status(done);
    release_hold();
    read_register(ADDR_STATUS, value);
    if (!value[ST_SKIPPED] || !value[ST_REFUSED] || value[ST_SWAPPED])
      fail($sformatf("STATUS %h after a refused table write and a skipped update", value));
    for (int y = 0; y < 8; y++) void'(queue_read(table_address(2, 1'b0, 4, y)));
    write_register(ADDR_CTRL, CLEAR);
    read_register(ADDR_STATUS, value);
    read_register(ADDR_UPDATE_CYCLES, value);
  endtask

  // After an update that ran under a full stream: read the capture and the
  // new active bank back, place the swap from the drives, and let the
  // model judge the update, the drives around the swap and the readback.
  task automatic resolve_update(int done, int stream_end, image_t previous, output int swap,
                                output image_t after);
    window_t window;
    logic [15:0] status;
    int readback;
    bit exact;
    read_status(status);
    if (status[ST_UPDATING]) fail($sformatf("update still running %0d cycles after the capture", edge_count - done));
    load_capture(done, window);
    readback = edge_count + queued_slots.size();
    read_table_image(status[ST_BANK], after);
    swap = find_swap(done, stream_end, previous, after, exact);
    if (swap < 0) fail("no drive of the stream followed the new tables");
    update_done_at[swap] = exact;
    check_hold = readback;
    settle(readback);
    compare_image("update", after, status[ST_BANK]);
    release_hold();
  endtask

  // capture with AUTO and keep the stream on through the update
  task automatic adapt(image_t previous, output image_t after, output int cycles);
    int trigger;
    int done;
    int stream_end;
    int swap;
    logic [15:0] status;
    capture(AUTO, 1, trigger, done);
    stream_on = 1'b1;
    wait_slots(9000);
    status = 16'h0004;
    while (status[ST_UPDATING] && edge_count - done < 14000) begin
      wait_slots(500);
      stream_on = 1'b0;
      drain();
      // The read may fall next to the swap, so only the bits that cannot
      // change there are judged.
      for (int r = edge_count; r < edge_count + 3; r++) status_mask_at[r] = 8'h38;
      read_byte(ADDR_STATUS, status[7:0]);
      stream_on = status[ST_UPDATING];
    end
    stream_on = 1'b0;
    drain();
    stream_end = edge_count;
    resolve_update(done, stream_end, previous, swap, after);
    cycles = swap - done;
  endtask

  task automatic run_workload();
    int latency;
    longint rate;
    int trigger;
    int done;
    int stream_end;
    int swap;
    logic [15:0] cycles;
    image_t after;

    power_up();
    amplifier_setup();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);

    measure_latency(latency);
    figure("drive_latency_cycles", latency);

    // sustained stream, a capture with AUTO, and the update under traffic
    figure_time("load_start_ns");
    stream_on = 1'b1;
    wait_slots(800);
    capture(AUTO, 1, trigger, done);
    stream_on = 1'b1;
    wait_slots(30);
    measure_rate(12000, rate);
    stream_on = 1'b0;
    drain();
    stream_end = edge_count;
    figure_time("load_end_ns");
    figure("drive_per_kcycle", rate);

    resolve_update(done, stream_end, image_a, swap, after);
    read_register(ADDR_UPDATE_CYCLES, cycles);
    figure("update_cycles", swap - done);
    note($sformatf("UPDATE_CYCLES reads %0d, swap in slot %0d", cycles, swap));
    if (int'(cycles) < swap - done - 3 || int'(cycles) > swap - done + 3)
      fail($sformatf("UPDATE_CYCLES %0d disagrees with %0d cycles seen at the ports", cycles, swap - done));

    // a short stream on the new tables
    stream_on = 1'b1;
    wait_slots(300);
    stream_on = 1'b0;
  endtask

  // capture without AUTO, read both windows back, then UPDATE on request
  task automatic update_on_request(output int done, output image_t after);
    window_t window;
    window_t reference_words;
    logic [15:0] status;
    int readback;
    int trigger;
    capture(16'h0000, 1'b1, trigger, done);
    load_capture(done, window);
    read_reference_window(reference_words);
    release_hold();
    drain();
    check_hold = edge_count + 20;
    queue_write(ADDR_CTRL, UPDATE);
    queue_empty(20);
    finish_update_by_status(done);
    wait_slots(10);
    read_status(status);
    readback = edge_count + queued_slots.size();
    check_hold = readback;
    read_table_image(status[ST_BANK], after);
    settle(readback);
    describe_update(-1);
    compare_image("update", after, status[ST_BANK]);
    release_hold();
  endtask

  // first observation sample of a window that is not zero, 512 for none
  function automatic int silent_head(window_t window);
    int head;
    head = 512;
    for (int j = 511; j >= 0; j--)
      if (window[j / 2][32 * (j % 2) +: 32] !== '0) head = j;
    note($sformatf("observation silent up to sample %0d", head));
    return head;
  endfunction

  // UPDATE on the capture just read back, with LAG_NOMINAL at nominal, and
  // the new active bank read back
  task automatic update_at_lag(int nominal, string what, output image_t after);
    int done;
    int readback;
    logic [15:0] status;
    drain();
    check_hold = edge_count + 20;
    queue_write(ADDR_LAG_NOMINAL, 16'(nominal));
    queue_write(ADDR_CTRL, UPDATE);
    queue_empty(20);
    finish_update_by_status(done);
    wait_slots(10);
    read_status(status);
    if (!status[ST_SWAPPED]) fail($sformatf("%s: STATUS %h, the update did not swap", what, status));
    readback = edge_count + queued_slots.size();
    check_hold = readback;
    read_table_image(status[ST_BANK], after);
    settle(readback);
    describe_update(-1);
    compare_image(what, after, status[ST_BANK]);
    release_hold();
  endtask

  // Three captures whose observation is silent: over its head, as for a
  // burst that starts late; up to one of its last six samples, which only
  // the higher lags of the search reach (lag index i reads up to sample
  // 505 + i), so the lower ones divide by zero; and throughout, with the
  // reference still full.
  task automatic update_silent();
    int trigger;
    int done;
    int head;
    int offset;
    int empty_lags;
    window_t window;
    image_t late;
    image_t after;

    // late burst, searched around the true lag
    extend_watchdog(30000.0);
    obs_silent_words = 85;
    capture(16'h0000, 1'b1, trigger, done);
    load_capture(done, window);
    obs_silent_words = 0;
    release_hold();
    head = silent_head(window);
    if (head < 131 || head > 188) fail($sformatf("silent head of %0d samples, expected 131 to 188", head));
    offset = 85 - head / 2;
    update_at_lag(true_lag, "update after a silent head", late);
    if (model.last_update.lag != true_lag)
      fail($sformatf("silent head: lag %0d chosen, the observation lies %0d samples behind", model.last_update.lag,
                     true_lag));

    // burst in the last samples, silence aimed at 508 samples
    extend_watchdog(30000.0);
    stream_on = 1'b1;
    wait_slots(300);
    obs_silent_words = 254 + offset;
    capture(16'h0000, 1'b1, trigger, done);
    load_capture(done, window);
    obs_silent_words = 0;
    release_hold();
    head = silent_head(window);
    if (head < 506 || head > 511) fail($sformatf("silent head of %0d samples, expected 506 to 511", head));
    empty_lags = head - 505;
    update_at_lag(lag_nominal, "update on a burst in the last samples", after);
    for (int i = 0; i < empty_lags && i < 7; i++)
      if (model.last_update.metric[i] != 0)
        fail($sformatf("burst in the last samples: metric %0d at lag index %0d, which sees no observation",
                       model.last_update.metric[i], i));
    if (model.last_update.best_index < empty_lags)
      fail($sformatf("burst in the last samples: lag index %0d chosen, whose entries see no observation",
                     model.last_update.best_index));

    // no observation at all
    extend_watchdog(30000.0);
    stream_on = 1'b1;
    wait_slots(300);
    obs_silent_words = 400;
    capture(16'h0000, 1'b1, trigger, done);
    load_capture(done, window);
    obs_silent_words = 0;
    release_hold();
    if (silent_head(window) != 512) fail("observation of a silent capture is not all zero");
    update_at_lag(lag_nominal, "update on a silent observation", after);
    foreach (model.last_update.metric[i])
      if (model.last_update.metric[i] != 0)
        fail($sformatf("silent observation: metric %0d at lag index %0d", model.last_update.metric[i], i));
    if (model.last_update.best_index != 0 || model.last_update.position != longint'(lag_nominal - 3) * 16384)
      fail($sformatf("silent observation: lag index %0d and F %0d, expected index 0 and F %0d",
                     model.last_update.best_index, model.last_update.position, (lag_nominal - 3) * 16384));

    // the tables of the late burst again, for the update that follows
    queue_table_image(late);
    queue_write(ADDR_CTRL, SWAP);
    queue_write(ADDR_LAG_NOMINAL, 16'(lag_nominal));
    drain();
  endtask

  task automatic run_update();
    int done;
    image_t after;
    power_up();
    amplifier_setup();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);
    stream_on = 1'b1;
    wait_slots(300);

    // every seventh observation word arrives with obs_tvalid low
    obs_invalid_every = 7;
    update_on_request(done, after);
    obs_invalid_every = 0;
    if (first_gain_change(image_a, after, 0, 0, 31) < 0)
      fail("the update changed no carrier gain although the amplifier differs from the target");

    // captures with a silent observation
    stream_on = 1'b1;
    wait_slots(300);
    update_silent();

    // With eight sweeps the corrections settle, so a step lost at the start
    // or end of a sweep is made good by the next sweep. One sweep shows it,
    // given samples in every node up to 30, which is stepped last.
    extend_watchdog(30000.0);
    write_register(ADDR_SWEEPS, 16'd1);
    stream_shape = SHAPE_LEVELS;
    stream_on = 1'b1;
    wait_slots(300);
    update_on_request(done, after);
    if (model.last_update.kept[30] || model.last_update.held[30][2])
      fail("node 30 of peak 2 was not solved in the update with one sweep");
    stream_shape = SHAPE_TONES;
    write_register(ADDR_SWEEPS, 16'd8);
  endtask

  task automatic run_range();
    int cycles;
    image_t after;

    // the lag lies at or next to the first candidate of the search
    lag_nominal = 17;
    power_up();
    amplifier_setup();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);

    // live path with full-scale and below-range envelopes mixed in
    stream_shape = SHAPE_MIXED;
    stream_on = 1'b1;
    wait_slots(1500);

    // a capture of end segments only: nodes 1 to 30 must keep their gains
    stream_shape = SHAPE_ENDS;
    adapt(image_a, after, cycles);
    for (int b = 0; b < 3; b++)
      if (first_gain_change(image_a, after, b, 1, 30) >= 0)
        fail($sformatf("table %0d node %0d changed although only the end segments were captured",
                       b, first_gain_change(image_a, after, b, 1, 30)));
    if (first_gain_change(image_a, after, 0, 0, 0) < 0 && first_gain_change(image_a, after, 0, 31, 31) < 0)
      fail("neither end node of the carrier changed");
    stream_shape = SHAPE_MIXED;
    stream_on = 1'b1;
    wait_slots(400);
    stream_on = 1'b0;
  endtask

  // node 5 gets two samples in each capture, under COUNT_MIN
  task automatic run_starved();
    int cycles;
    image_t shadow;
    image_t first;
    image_t second;
    power_up();
    amplifier_setup();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);
    stream_shape = SHAPE_STARVE;
    starve_low = setup_bp[4];
    starve_high = setup_bp[6];
    stream_on = 1'b1;
    wait_slots(300);

    starve_allow = 2;
    adapt(image_a, first, cycles);

    // Words written to the shadow bank between the updates must not reach
    // the active bank's gain copy, from which the second update recomputes.
    // Every gain differs from the active one, so any entry would show.
    shadow = first;
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 32; n++) begin
        shadow[b][n][15:0] = shadow[b][n][15:0] + 16'd900;
        shadow[b][n][31:16] = shadow[b][n][31:16] - 16'd700;
      end
    queue_table_image(shadow);
    starve_allow = 2;
    adapt(first, second, cycles);
    for (int b = 0; b < 3; b++) begin
      if (first[b][5][31:0] !== image_a[b][5][31:0])
        fail($sformatf("table %0d node 5 moved in the first update: %s to %s", b,
                       word_text(image_a[b][5]), word_text(first[b][5])));
      if (second[b][5][31:0] !== image_a[b][5][31:0])
        fail($sformatf("table %0d node 5 moved in the second update: %s to %s", b,
                       word_text(image_a[b][5]), word_text(second[b][5])));
    end
    if (first_gain_change(first, second, 0, 10, 25) < 0)
      fail("the second update changed no carrier gain");
    stream_on = 1'b1;
    wait_slots(300);
    stream_on = 1'b0;
  endtask

  task automatic run_idlecap();
    int trigger;
    int done;
    int update_end;
    logic [15:0] status;
    window_t window;
    image_t previous [2];
    image_t after [2];
    power_up();
    amplifier_setup();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);
    for (int b = 0; b < 2; b++) read_table_image(1'(b), previous[b]);

    // all-zero capture and update: skipped, nothing written
    queue_empty(60);
    capture(AUTO, 0, trigger, done);
    finish_update_by_status(update_end);
    load_capture(done, window);
    foreach (window[w])
      if (window[w] !== '0) fail($sformatf("observation word %0d of an idle capture is %h", w, window[w]));
    release_hold();
    read_status(status);
    if (!status[ST_SKIPPED] || status[ST_SWAPPED] || !status[ST_BANK])
      fail($sformatf("STATUS %h after an idle capture", status));
    for (int b = 0; b < 2; b++) begin
      read_table_image(1'(b), after[b]);
      for (int t = 0; t < 3; t++)
        for (int n = 0; n < 32; n++)
          if (after[b][t][n] !== previous[b][t][n])
            fail($sformatf("table %0d node %0d bank %0d changed after an idle capture", t, n, b));
    end
    write_register(ADDR_CTRL, CLEAR);

    // samples everywhere but in the lag search's entries: reference energy test fails
    queue_empty(60);
    capture(AUTO, 2, trigger, done);
    finish_update_by_status(update_end);
    load_capture(done, window);
    release_hold();
    read_status(status);
    if (!status[ST_SKIPPED] || status[ST_SWAPPED] || !status[ST_BANK])
      fail($sformatf("STATUS %h after a capture with the lag search's entries empty", status));
    read_table_image(1'b0, after[0]);
  endtask

  // peak 2 equal to peak 1 from node 22 up and off below it
  task automatic run_peaks();
    int cycles;
    int mark;
    int impulse;
    real moment [3];
    real weight [3];
    real centre;
    logic signed [13:0] value;
    image_t after;

    power_up();
    amplifier_setup();
    setup_registers();
    make_image(0, image_a);
    make_image(1, image_b);
    for (int n = 0; n < 32; n++) begin
      image_a[2][n] = (n < 22) ? 64'd0 : image_a[1][n];
      image_b[2][n] = (n < 22) ? 64'd0 : image_b[1][n];
    end
    queue_table_image(image_a);
    queue_write(ADDR_CTRL, SWAP);
    queue_table_image(image_b);
    queue_coefficients(2, -1024, 9216, 9216, -1024);
    drain();
    start_tones(2900.0);

    // impulse among zero samples at node 28: where do the peaking drives sit
    for (int n = 0; n < 40; n++) queue_sample(14'(setup_bp[28] + 100), '0, '0);
    queue_sample(14'(setup_bp[28] + 100), 14'd0, 14'd4000);
    mark = mark_last();
    for (int n = 0; n < 40; n++) queue_sample(14'(setup_bp[28] + 100), '0, '0);
    slot_of(mark, impulse);
    drain();
    wait_slots(30);
    for (int b = 0; b < 3; b++) begin
      moment[b] = 0.0;
      weight[b] = 0.0;
    end
    for (int m = impulse - 3; m <= impulse + 4; m++) begin
      value = out_log[ring(m + 18)].car[13:0];
      moment[0] += real'(m - impulse) * real'(value);
      weight[0] += real'(value);
      value = out_log[ring(m + 18)].pk1[13:0];
      moment[1] += real'(m - impulse) * real'(value);
      weight[1] += real'(value);
      value = out_log[ring(m + 18)].pk2[13:0];
      moment[2] += real'(m - impulse) * real'(value);
      weight[2] += real'(value);
    end
    for (int b = 0; b < 3; b++) begin
      if (weight[b] == 0.0) fail($sformatf("branch %0d gave no drive for the impulse", b));
      centre = moment[b] / weight[b];
      note($sformatf("branch %0d drive centred %0.3f slots after the sample", b, centre));
      if (b == 0 && (centre < -0.01 || centre > 0.01)) fail("carrier drive is not on its own slot");
      if (b > 0 && (centre < 0.45 || centre > 0.55))
        fail($sformatf("half-sample peaking drive centred %0.3f slots from the carrier, expected 0.5", centre));
    end

    // update with equal peaking branches
    stream_on = 1'b1;
    wait_slots(300);
    adapt(image_a, after, cycles);
    for (int n = 0; n < 22; n++)
      if (after[2][n][31:0] !== '0) fail($sformatf("peak 2 turned on at node %0d: %s", n, word_text(after[2][n])));
    for (int n = 23; n < 32; n++)
      if (after[1][n][31:0] !== after[2][n][31:0])
        fail($sformatf("equal peaking branches parted at node %0d: %s and %s", n, word_text(after[1][n]),
                       word_text(after[2][n])));
    if (first_gain_change(image_a, after, 0, 0, 31) < 0) fail("the update changed no carrier gain");
  endtask

  // second review case 2: the next update recomputes from the gains applied
  task automatic run_copy();
    int cycles;
    image_t applied;
    image_t first;
    image_t second;
    logic [63:0] word;
    power_up();
    amplifier_setup();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);
    stream_on = 1'b1;
    wait_slots(300);
    adapt(image_a, first, cycles);

    // bank 0 is active with G1; write carrier node 5 of bank 1 alone, swap
    word = image_a[0][5];
    word[15:0] = word[15:0] + 16'd300;
    word[31:16] = word[31:16] - 16'd200;
    queue_table_write(0, 5, word);
    queue_write(ADDR_CTRL, SWAP);
    drain();
    applied = image_a;
    applied[0][5] = word;

    // the next update starves node 9, which must keep the gain applied (G0)
    stream_shape = SHAPE_STARVE;
    starve_low = setup_bp[8];
    starve_high = setup_bp[10];
    starve_allow = 1;
    stream_on = 1'b1;
    wait_slots(300);
    adapt(applied, second, cycles);
    for (int b = 0; b < 3; b++)
      if (second[b][9][31:0] !== image_a[b][9][31:0])
        fail($sformatf("kept node 9 of table %0d jumped from %s to %s", b, word_text(image_a[b][9]),
                       word_text(second[b][9])));
    stream_on = 1'b1;
    wait_slots(300);
    stream_on = 1'b0;
  endtask

  // a transmitter that is already right: unit amplifier, unit carrier
  task automatic right_transmitter();
    for (int n = 0; n < 32; n++) begin
      image_a[0][n] = {32'd0, 16'd0, 16'd16384};
      image_a[1][n] = '0;
      image_a[2][n] = '0;
    end
    image_b = image_a;
    queue_table_image(image_a);
    queue_write(ADDR_CTRL, SWAP);
    queue_table_image(image_b);
    drain();
    for (int b = 0; b < 3; b++) amplifier.set_gain(b, 16384, 0);
    amplifier.compression = 0.0;
  endtask

  // Within 1% at every node from 2 up. Nodes 0 and 1 see envelopes below
  // about 1,400, where the 10-bit reference samples leave the fit noisy.
  function automatic void expect_nearly_unchanged(string what, image_t previous, image_t after);
    int change;
    for (int n = 2; n < 32; n++)
      for (int part = 0; part < 2; part++) begin
        change = int'($signed(after[0][n][16 * part +: 16])) - int'($signed(previous[0][n][16 * part +: 16]));
        if (change > 164 || change < -164)
          fail($sformatf("%s: carrier node %0d gain %s moved by %0d", what, n, part ? "Q" : "I", change));
      end
  endfunction

  // fractional lag of the last update within 0.3 samples of the truth,
  // given in half samples
  function automatic void expect_lag(string what, int half_samples);
    longint expected;
    longint position;
    position = model.last_update.position;
    expected = longint'(half_samples) * 8192;
    note($sformatf("%s: position %0.3f samples, observation %0.1f samples behind", what,
                   real'(position) / 16384.0, real'(half_samples) / 2.0));
    if (position - expected > 4915 || expected - position > 4915)
      fail($sformatf("%s: fractional lag %0.3f samples, expected %0.1f", what, real'(position) / 16384.0,
                     real'(half_samples) / 2.0));
  endfunction

  task automatic run_lag();
    int cycles;
    image_t first;
    image_t second;
    power_up();
    setup_registers();
    right_transmitter();
    amplifier.delay = 3;

    // second review case 3: half a sample more delay
    amplifier.half_sample = 1'b1;
    start_tones(2900.0, 0.03);
    stream_on = 1'b1;
    wait_slots(300);
    adapt(image_a, first, cycles);
    expect_lag("half-sample observation", 2 * true_lag + 1);
    expect_nearly_unchanged("half-sample observation", image_a, first);

    // second review case 4: a ramp that rises over 512 samples
    amplifier.half_sample = 1'b0;
    stream_shape = SHAPE_RAMP;
    tone_time = 0;
    stream_on = 1'b1;
    wait_slots(300);
    adapt(first, second, cycles);
    expect_lag("rising ramp", 2 * true_lag);
    if (model.last_update.lag != true_lag)
      fail($sformatf("rising ramp: lag %0d chosen, the observation lies %0d samples behind", model.last_update.lag, true_lag));
    expect_nearly_unchanged("rising ramp", first, second);
    stream_on = 1'b0;
  endtask

  // Assert resets between edges for hold_ns. With clk_dp running the
  // design sees the release ahead of edge e, ignores the slot it samples at
  // e + 1 and takes the one at e + 2: a write goes in the first and a read
  // of the same register in the second.
  task automatic reset_pulse(bit dp, bit obs, real hold_ns, real obs_stop_ns = 0.0);
    bit was_streaming;
    int slot;
    was_streaming = stream_on;
    @(slot_tick);
    #(dp_period_ns / 4.0);
    slot = edge_count;
    if (dp) drive_reset_dp(1'b0);
    if (obs) drive_reset_obs(1'b0);
    if (obs_stop_ns > 0.0)
      fork
        begin
          #(obs_stop_ns);
          obs_running = 1'b0;
        end
      join_none
    #0.01;
    if (dp && (drv_car_tvalid || drv_pk1_tvalid || drv_pk2_tvalid || sts_tvalid))
      fail("a valid stayed high with rst_dp_n asserted");
    if (obs) obs_reset_at[slot + 4] = 1'b1;
    #(hold_ns - 2.0 * dp_period_ns);
    stream_on = 1'b0;
    #(2.0 * dp_period_ns - 0.01);
    if (dp) begin
      queued_slots.delete();
      queued_sequence.delete();
      queued_mark.delete();
      queue_write(ADDR_LAG_NOMINAL, 16'h002a);
      void'(queue_read(ADDR_LAG_NOMINAL));
      void'(queue_read(ADDR_STATUS));
    end
    if (dp) drive_reset_dp(1'b1);
    if (obs) drive_reset_obs(1'b1);
    if (dp) begin
      drain();
      wait_slots(12);
    end
    stream_on = was_streaming && !dp;
  endtask

  task automatic reset_with_clock_stopped();
    int ticket;
    int waited;
    stream_on = 1'b1;
    wait_slots(40);
    ticket = queue_read(ADDR_STATUS);
    waited = 0;
    do begin
      @(posedge clk_dp);
      #0.05;
      waited++;
    end while (!(sts_tvalid && drv_car_tvalid) && waited < 40);
    if (!sts_tvalid || !drv_car_tvalid) fail("no cycle with a drive and a status byte together");
    dp_running = 1'b0;
    stream_on = 1'b0;
    #(2.0 * dp_period_ns);
    if (!sts_tvalid || !drv_car_tvalid) fail("valids changed with clk_dp stopped");
    drive_reset_dp(1'b0);
    #0.01;
    if (drv_car_tvalid || drv_pk1_tvalid || drv_pk2_tvalid || sts_tvalid)
      fail("a valid stayed high with rst_dp_n asserted and clk_dp stopped");
    #5.0;
    dp_running = 1'b1;
    #20.0;
    @(slot_tick);
    #(dp_period_ns / 4.0);
    queued_slots.delete();
    queued_sequence.delete();
    queued_mark.delete();
    queue_write(ADDR_LAG_NOMINAL, 16'h002a);
    void'(queue_read(ADDR_LAG_NOMINAL));
    drive_reset_dp(1'b1);
    drain();
    wait_slots(12);
  endtask

  // Pulse rst_obs_n at a slot while STATUS is read every slot around it.
  // Gives the slot of the first read that saw CAPTURED rise, if one did,
  // and of the first that saw the reset's outcome.
  task automatic obs_reset_polled(int at, output int complete, output int ended, output logic [7:0] status);
    int tickets [$];
    logic [7:0] previous;
    while (edge_count < at - 14) @(slot_tick);
    for (int n = 0; n < 70; n++) tickets.push_back(queue_read(ADDR_STATUS));
    while (edge_count < at) @(slot_tick);
    #(dp_period_ns / 4.0);
    drive_reset_obs(1'b0);
    #20.0;
    drive_reset_obs(1'b1);
    complete = -1;
    ended = -1;
    previous = '0;
    foreach (tickets[n]) begin
      wait_response(tickets[n], status);
      if (n > 0 && ended < 0) begin
        if (complete < 0 && status[ST_CAPTURED] && !previous[ST_CAPTURED]) complete = response_slot[tickets[n]];
        if (status[ST_ABORTED] || (complete >= 0 && !status[ST_CAPTURED])) ended = response_slot[tickets[n]];
      end
      previous = status;
    end
    if (ended < 0) fail($sformatf("STATUS %h: rst_obs_n in slot %0d left no trace", status, at));
    else if (ended - at > 8) fail($sformatf("rst_obs_n took %0d cycles to reach STATUS", ended - at));
    if (complete >= 0) capture_done_at[complete] = 1'b1;
    if (ended >= 0) obs_reset_at[ended] = 1'b1;
    for (int r = ended; r < ended + 2; r++) status_mask_at[r] = 8'hd1;
  endtask

  // rst_obs_n next to the end of a capture: the capture either completes
  // first and loses CAPTURED, or ends ABORTED
  task automatic obs_reset_near_done(int offset);
    int mark;
    int trigger;
    int complete;
    int ended;
    logic [7:0] status;
    queue_write(ADDR_CTRL, CAPTURE);
    mark = mark_last();
    slot_of(mark, trigger);
    check_hold = trigger + 400;
    obs_reset_polled(trigger + offset, complete, ended, status);
    if (status[ST_CAPTURING] || status[ST_CAPTURED] || status[ST_ABORTED] == (complete >= 0))
      fail($sformatf("STATUS %h after rst_obs_n %0d cycles after a capture command", status, offset));
    if (complete >= 0)
      note($sformatf("rst_obs_n %0d cycles after the capture command: complete, then cleared in slot %0d", offset, ended));
    else
      note($sformatf("rst_obs_n %0d cycles after the capture command: aborted in slot %0d", offset, ended));
    release_hold();
    write_register(ADDR_CTRL, CLEAR);
  endtask

  task automatic restore_setup();
    queue_breakpoints();
    queue_coefficients(1, -1024, 9216, 9216, -1024);
    queue_coefficients(2, -512, 12800, 4608, -512);
    queue_write(ADDR_OBS_DELAY, 16'(obs_delay));
    queue_write(ADDR_LAG_NOMINAL, 16'(lag_nominal));
    drain();
  endtask

  // Release rst_obs_n in the high (late 0) or the low phase (late 1) of the
  // clk_obs cycle before edge e, which the observation side must not tell
  // apart. The slot queued first after the release is gap slots later;
  // gives the slot number of edge e.
  task automatic obs_release(bit late, int gap, logic [15:0] command, output int mark, output int base);
    int slot;
    realtime distance;
    @(slot_tick);
    #(dp_period_ns / 4.0);
    slot = edge_count;
    drive_reset_obs(1'b0);
    obs_reset_at[slot + 4] = 1'b1;
    #(21.0);
    @(posedge clk_obs);
    #(obs_period_ns / 4.0 + (late ? obs_period_ns / 2.0 : 0.0));
    drive_reset_obs(1'b1);
    queue_empty(gap);
    queue_write(ADDR_CTRL, command);
    mark = mark_last();
    @(posedge clk_obs);
    base = edge_count;
    distance = $realtime - last_dp_edge;
    if (distance < 0.01 || distance > dp_period_ns - 0.01)
      fail("clk_obs edge too close to a clk_dp edge for the release test");
  endtask

  // CAPTURE gap slots after a release: its slot counted from edge e, and
  // whether ABORTED follows
  task automatic capture_after_release(bit late, int gap, output int offset, output bit aborted);
    int base;
    int mark;
    int slot;
    int ticket;
    logic [7:0] status;
    obs_release(late, gap, CAPTURE, mark, base);
    queue_empty(14);
    ticket = queue_read(ADDR_STATUS);
    slot_of(mark, slot);
    offset = slot - base;
    for (int r = slot - 20; r < slot + 60; r++) status_mask_at[r] = 8'hd5;
    wait_response(ticket, status);
    aborted = status[ST_ABORTED];
    if (!aborted && !status[ST_CAPTURING]) fail($sformatf("STATUS %h after a capture command", status));

    // end whatever runs with another rst_obs_n
    reset_pulse(1'b0, 1'b1, 20.0);
    wait_slots(30);
    write_register(ADDR_CTRL, CLEAR);
  endtask

  // The capture commands after a release that the clk_dp side still ends
  // as aborted must be the same for both phases of the release. The first
  // capture past them that runs must then take its full time.
  task automatic release_phase_test();
    bit aborted;
    int first [2];
    int offset;
    int gap_kept;
    int tickets [$];
    int base;
    int mark;
    int trigger;
    int done;
    logic [7:0] status;
    window_t window;
    for (int late = 0; late < 2; late++) begin
      first[late] = -100;
      for (int gap = 0; gap < 14 && first[late] == -100; gap++) begin
        capture_after_release(late[0], gap, offset, aborted);
        if (gap == 0 && !aborted) fail("capture command right at the release of rst_obs_n was not aborted");
        if (!aborted) first[late] = offset;
        if (!aborted) gap_kept = gap;
      end
      if (late) note($sformatf("release in the low phase: first capture kept in slot %0d from clk_obs edge e", first[late]));
      else note($sformatf("release in the high phase: first capture kept in slot %0d from clk_obs edge e", first[late]));
    end
    if (first[0] == -100 || first[0] != first[1])
      fail($sformatf("first capture kept after rst_obs_n: slot %0d from edge e after an early release, %0d after a late one",
                     first[0], first[1]));

    // The first capture kept is taken while the clk_obs side is still held,
    // and it was seen to stay CAPTURING. Should it complete, it must still
    // wait for the observation side and its delay.
    obs_delay = 20;
    write_register(ADDR_OBS_DELAY, 16'(obs_delay));
    obs_release(1'b1, gap_kept, CAPTURE, mark, base);
    slot_of(mark, trigger);
    check_hold = trigger + 20;
    for (int r = trigger - 20; r < trigger + 700; r++) status_mask_at[r] = 8'hd5;
    for (int n = 0; n < 620; n++) tickets.push_back(queue_read(ADDR_STATUS));
    done = -1;
    foreach (tickets[n]) begin
      wait_response(tickets[n], status);
      if (done < 0 && status[ST_CAPTURED]) done = response_slot[tickets[n]];
    end
    if (done >= 0) begin
      capture_done_at[done] = 1'b1;
      if (done - trigger < 512 + 2 * obs_delay)
        fail($sformatf("capture in the last slot of rst_obs_n complete after %0d cycles, expected at least %0d",
                       done - trigger, 512 + 2 * obs_delay));
    end else note("capture in the last slot of rst_obs_n still running after 600 slots");
    release_hold();
    reset_pulse(1'b0, 1'b1, 20.0);
    wait_slots(30);
    write_register(ADDR_CTRL, CLEAR);

    // one slot later the capture runs, with the full observation delay
    obs_source = OBS_PATTERN;
    obs_release(1'b1, gap_kept + 1, CAPTURE, mark, base);
    queue_empty(512);
    slot_of(mark, trigger);
    trigger_time = $realtime;
    capture_trigger = trigger;
    check_hold = trigger + 500;
    drain();
    poll_status(ST_CAPTURED, 1'b1, 400, done, status);
    capture_done_at[done] = 1'b1;
    check_hold = done;
    if (done - trigger < 512 + 2 * obs_delay)
      fail($sformatf("capture right after rst_obs_n complete after %0d cycles, expected at least %0d",
                     done - trigger, 512 + 2 * obs_delay));
    load_capture(done, window);
    release_hold();
    obs_source = OBS_AMPLIFIER;
    obs_delay = 2;
    write_register(ADDR_OBS_DELAY, 16'(obs_delay));
  endtask

  // longest run of consecutive stream words, sent after a time, that a
  // window holds from its word 0
  function automatic int captured_prefix(window_t window, realtime after, int span);
    int first;
    int length;
    int longest;
    first = obs_word_count - 1;
    while (first > 0 && first > obs_word_count - SENT_SIZE + 300 && sent_time[(first - 1) % SENT_SIZE] > after)
      first--;
    longest = 0;
    for (int start = first; start < first + span; start++) begin
      length = 0;
      while (length < 256 && sent_word[(start + length) % SENT_SIZE] === window[length]) length++;
      if (length > longest) longest = length;
    end
    return longest;
  endfunction

  // rst_dp_n early in a capture, while memory 0 is written. clk_obs stops
  // after the minimum reset length and stays stopped past the release, so
  // the memories then hold whatever the capture wrote before it ended.
  // Restarting clk_obs must write no further word.
  task automatic dp_reset_with_obs_stopped();
    int mark;
    int trigger;
    int first_read;
    int written;
    window_t stopped;
    window_t restarted;
    obs_source = OBS_PATTERN;
    queue_write(ADDR_CTRL, CAPTURE);
    mark = mark_last();
    slot_of(mark, trigger);
    trigger_time = $realtime;
    while (edge_count < trigger + 100) @(slot_tick);
    reset_pulse(1'b1, 1'b0, 24.0, 21.0);
    restore_setup();

    // the model takes the memories from the first read back
    first_read = edge_count + queued_slots.size();
    check_hold = first_read;
    read_observation_window(stopped);
    observation_windows.push_back(stopped);
    observation_at[first_read] = observation_windows.size() - 1;
    release_hold();
    written = captured_prefix(stopped, trigger_time, 64);
    note($sformatf("rst_dp_n 100 cycles into a capture: %0d observation words written", written));

    obs_running = 1'b1;
    wait_slots(40);
    read_observation_window(restarted);
    for (int w = 0; w < 256; w++)
      if (restarted[w] !== stopped[w])
        fail($sformatf("observation word %0d changed from %h to %h when clk_obs restarted after rst_dp_n",
                       w, stopped[w], restarted[w]));
    obs_source = OBS_AMPLIFIER;
  endtask

  task automatic run_resets();
    int trigger;
    int done;
    int span;
    int mark;
    int cycles;
    logic [15:0] status;
    window_t window;
    image_t after;

    power_up();
    amplifier_setup();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);

    // rst_dp_n alone in mid-traffic, at the minimum length
    stream_on = 1'b1;
    wait_slots(200);
    reset_pulse(1'b1, 1'b0, 20.0);
    restore_setup();
    stream_on = 1'b1;
    wait_slots(200);

    // rst_obs_n alone mid-capture: ABORTED, the stream goes on
    capture(16'h0000, 1, trigger, done);
    load_capture(done, window);
    release_hold();
    write_register(ADDR_CTRL, CAPTURE);
    stream_on = 1'b1;
    wait_slots(200);
    reset_pulse(1'b0, 1'b1, 20.0);
    wait_slots(60);
    stream_on = 1'b0;
    read_status(status);
    if (!status[ST_ABORTED] || status[ST_CAPTURING] || status[ST_CAPTURED])
      fail($sformatf("STATUS %h after rst_obs_n in a capture", status));
    write_register(ADDR_CTRL, CLEAR);

    // observation words right after rst_obs_n are captured in order
    obs_source = OBS_PATTERN;
    capture(16'h0000, 0, trigger, done);
    load_capture(done, window);
    release_hold();
    obs_source = OBS_AMPLIFIER;

    // rst_obs_n in each cycle of the request crossing
    for (int k = 0; k < 6; k++) begin
      queue_write(ADDR_CTRL, CAPTURE);
      mark = mark_last();
      slot_of(mark, trigger);
      while (edge_count < trigger + k) @(slot_tick);
      reset_pulse(1'b0, 1'b1, 20.0);
      wait_slots(60);
      read_status(status);
      if (!status[ST_ABORTED] || status[ST_CAPTURING])
        fail($sformatf("STATUS %h after rst_obs_n %0d cycles into a capture", status, k));
      write_register(ADDR_CTRL, CLEAR);
    end

    // rst_dp_n in each cycle of the done crossing, the capture count odd
    capture(16'h0000, 0, trigger, done);
    span = done - trigger;
    load_capture(done, window);
    release_hold();
    for (int k = 0; k < 8; k++) begin
      restore_setup();
      queue_write(ADDR_CTRL, CAPTURE);
      mark = mark_last();
      slot_of(mark, trigger);
      while (edge_count < trigger + span - 5 + k) @(slot_tick);
      reset_pulse(1'b1, 1'b0, 20.0);
      wait_slots(40);
      read_status(status);
      if (status[7:0] !== 8'h00) fail($sformatf("STATUS %h after rst_dp_n at the end of a capture", status));
    end

    // rst_obs_n in each cycle of the done crossing: the capture either
    // completes first and loses CAPTURED, or ends ABORTED
    restore_setup();
    for (int k = 0; k < 6; k++) obs_reset_near_done(span - 6 + 2 * k);

    // both together, mid-traffic and mid-capture
    restore_setup();
    write_register(ADDR_CTRL, CAPTURE);
    stream_on = 1'b1;
    wait_slots(100);
    reset_pulse(1'b1, 1'b1, 20.0);
    restore_setup();

    // with clk_dp stopped
    reset_with_clock_stopped();
    restore_setup();

    // rst_obs_n alone in an update: ABORTED, no swap
    begin
      int complete;
      int ended;
      logic [7:0] status;
      int start;
      capture(16'h0000, 1, trigger, done);
      load_capture(done, window);
      release_hold();
      queue_write(ADDR_CTRL, UPDATE);
      mark = mark_last();
      slot_of(mark, start);
      check_hold = start + 20;
      obs_reset_polled(start + 2000, complete, ended, status);
      if (!status[ST_ABORTED] || status[ST_UPDATING] || status[ST_SWAPPED])
        fail($sformatf("STATUS %h after rst_obs_n in an update", status));
      release_hold();
      wait_slots(40);
      write_register(ADDR_CTRL, CLEAR);
    end

    // rst_dp_n alone after a complete capture, twice, so that one of them
    // follows an odd number; each next capture must still start and end
    for (int n = 0; n < 2; n++) begin
      capture(16'h0000, 0, trigger, done);
      release_hold();
      reset_pulse(1'b1, 1'b0, 20.0);
      restore_setup();
    end

    // the phase of the rst_obs_n release within a clk_obs cycle
    release_phase_test();

    // after all that, a capture and an update under traffic
    stream_on = 1'b1;
    wait_slots(200);
    adapt(image_b, after, cycles);
    stream_on = 1'b1;
    wait_slots(200);
    stream_on = 1'b0;

    // rst_dp_n in a capture with clk_obs stopped before the release
    dp_reset_with_obs_stopped();

    // commands ended at once after rst_obs_n, and the update count
    ended_commands();
  endtask
