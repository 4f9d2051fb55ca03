  // rst_obs_n for thirteen clk_obs cycles, from a quarter cycle after the
  // clk_obs edge that the caller has waited for
  task automatic obs_reset_from_edge();
    #(obs_period_ns / 4.0);
    drive_reset_obs(1'b0);
    repeat (13) @(posedge clk_obs);
    #(obs_period_ns / 4.0);
    drive_reset_obs(1'b1);
  endtask

  // The first slot, counted from the clk_obs edge before
  // obs_reset_from_edge, whose CAPTURE the clk_dp side does not end at once.
  // Each capture that runs is ended by another rst_obs_n.
  task automatic first_kept_slot(output int first);
    int base;
    int ticket;
    logic [7:0] status;
    first = -1;
    for (int gap = 24; gap < 48 && first < 0; gap++) begin
      drain();
      @(posedge clk_obs);
      base = edge_count;
      queue_empty(gap);
      queue_write(ADDR_CTRL, CAPTURE);
      queue_empty(14);
      ticket = queue_read(ADDR_STATUS);
      obs_reset_at[base + 6] = 1'b1;
      for (int r = base; r < base + gap + 60; r++) status_mask_at[r] = 8'hd5;
      obs_reset_from_edge();
      wait_response(ticket, status);
      if (!status[ST_ABORTED]) first = gap;
      reset_pulse(1'b0, 1'b1, 20.0);
      wait_slots(30);
      write_register(ADDR_CTRL, CLEAR);
    end
    if (first < 0) fail("every CAPTURE within 48 slots of the clk_obs edge before rst_obs_n was ended at once");
    note($sformatf("first CAPTURE taken after rst_obs_n in slot %0d from the clk_obs edge", first));
  endtask

  // reference entry of a slot, from the settings of the last slot judged
  function automatic logic [31:0] slot_entry(int slot);
    slot_word_t item;
    item = in_log[ring(slot)];
    return reference_entry(item.valid && !item.user, find_segment(item.data[41:28], model.bp, model.rw),
                           item.data[27:0]);
  endfunction

  // the slot held by reference entry 0, looked for within eight slots of
  // the expected one, or -1
  function automatic int reference_origin(logic [63:0] word0, logic [63:0] word1, int expected);
    for (int s = expected - 8; s <= expected + 8; s++)
      if ({slot_entry(s + 1), slot_entry(s)} === word0 && {slot_entry(s + 3), slot_entry(s + 2)} === word1)
        return s;
    return -1;
  endfunction

  // A CAPTURE in slot first - apart, which the clk_dp side still ends at
  // once, and another in slot first, which runs; samples in every other
  // slot. The reference window must start at slot first + 1, STATUS must
  // show the abort alone, and with whole set both windows are read in full
  // and the observation memories must stay as they are afterwards.
  task automatic ended_capture(int first, int apart, bit whole);
    int base;
    int mark;
    int trigger;
    int done;
    int origin;
    logic [7:0] status;
    logic [15:0] value;
    logic [15:0] addresses [$];
    logic [7:0] data [$];
    logic [63:0] words [4];
    window_t window;
    window_t observed;

    drain();
    @(posedge clk_obs);
    base = edge_count;
    queue_tones(first - apart);
    queue_write(ADDR_CTRL, CAPTURE);
    queue_tones(apart - 1);
    queue_write(ADDR_CTRL, CAPTURE);
    mark = mark_last();
    queue_tones(512);
    obs_reset_at[base + 6] = 1'b1;
    obs_hold_at[base + 6] = 1'b1;
    obs_hold_at[base + first] = 1'b0;
    check_hold = base + first + 500;
    obs_reset_from_edge();
    slot_of(mark, trigger);
    trigger_time = $realtime;
    capture_trigger = trigger;
    if (trigger != base + first) fail($sformatf("CAPTURE applied in slot %0d, planned for %0d", trigger, base + first));
    drain();
    poll_status(ST_CAPTURED, 1'b1, 400, done, status);
    capture_done_at[done] = 1'b1;
    check_hold = done;
    if (done - trigger < 512 + 2 * obs_delay || done - trigger > 552 + 2 * obs_delay)
      fail($sformatf("capture of slot %0d completed after %0d cycles", trigger, done - trigger));

    // reference window, from its first words
    if (whole) begin
      read_reference_window(window);
      for (int w = 0; w < 4; w++) words[w] = window[w < 2 ? w : 252 + w];
    end else begin
      foreach (words[w])
        for (int y = 0; y < 8; y++) addresses.push_back(REF_BASE | 16'((w < 2 ? w : 252 + w) << 3) | 16'(y));
      read_bytes(addresses, data);
      foreach (words[w])
        for (int y = 0; y < 8; y++) words[w][8 * y +: 8] = data[8 * w + y];
    end
    origin = reference_origin(words[0], words[1], trigger + 1);
    if (origin != trigger + 1)
      fail($sformatf("CAPTURE ended at once in slot %0d, kept in slot %0d: reference entry 0 holds slot %0d, expected %0d",
                     trigger - apart, trigger, origin, trigger + 1));
    read_status(value);
    if (!value[ST_CAPTURED] || !value[ST_ABORTED] || value[ST_REFUSED] || value[ST_CAPTURING])
      fail($sformatf("STATUS %h after a CAPTURE ended at once and one kept %0d slots later", value, apart));

    // no observation capture after this one
    if (whole) begin
      load_capture(done, window);
      queue_tones(600);
      drain();
      read_observation_window(observed);
      foreach (observed[w])
        if (observed[w] !== window[w]) begin
          fail($sformatf("observation word %0d changed from %h to %h after the capture", w, window[w], observed[w]));
          break;
        end
    end
    release_hold();
    write_register(ADDR_CTRL, CLEAR);
    note($sformatf("CAPTURE ended at once %0d slots before the one kept in slot %0d", apart, trigger));
  endtask

  // An UPDATE ended at once and one that runs, on the capture in the
  // memories, from bank 0 with UPDATE_CYCLES at 0. STATUS is read in every
  // slot of the update. After rst_dp_n, which clears UPDATE_CYCLES and
  // makes bank 0 active again, the same update runs from the same state
  // with reads of UPDATE_CYCLES around its end: the new count must first
  // show in the slot whose STATUS read first showed UPDATING clear and the
  // new BANK.
  task automatic ended_update_and_count(int first);
    int base;
    int mark;
    int start;
    int done;
    int length;
    int second;
    int readback;
    int count_slot;
    int tickets [$];
    logic [7:0] status;
    logic [7:0] previous;
    logic [7:0] data;
    logic [15:0] count;
    logic [15:0] repeated;
    logic [15:0] count_address;
    image_t after;

    reset_pulse(1'b1, 1'b0, 20.0);
    restore_setup();
    setup_tables(0, 1);
    write_register(ADDR_CTRL, SWAP);

    drain();
    check_hold = edge_count;
    @(posedge clk_obs);
    base = edge_count;
    queue_tones(first - 2);
    queue_write(ADDR_CTRL, UPDATE);
    queue_tones(1);
    queue_write(ADDR_CTRL, UPDATE);
    mark = mark_last();
    obs_reset_at[base + 6] = 1'b1;
    obs_hold_at[base + 6] = 1'b1;
    obs_hold_at[base + first] = 1'b0;
    obs_reset_from_edge();
    slot_of(mark, start);
    if (start != base + first) fail($sformatf("UPDATE applied in slot %0d, planned for %0d", start, base + first));
    poll_status(ST_UPDATING, 1'b0, 20000, done, status);
    previous = response[in_sequence[ring(done - 1)]];
    update_done_at[done] = 1'b1;
    length = done - start;
    if (!previous[ST_UPDATING] || previous[ST_BANK] || previous[ST_SWAPPED] || !status[ST_BANK] || !status[ST_SWAPPED])
      fail($sformatf("STATUS %h in slot %0d and %h in slot %0d at the end of an update from bank 0",
                     previous, done - 1, status, done));
    if (!status[ST_ABORTED] || status[ST_REFUSED])
      fail($sformatf("STATUS %h after an UPDATE ended at once and one kept 2 slots later", status));
    read_register(ADDR_UPDATE_CYCLES, count);
    if (int'(count) != length)
      fail($sformatf("UPDATE_CYCLES %0d after an update whose STATUS first showed UPDATING clear %0d slots after the command",
                     count, length));
    readback = edge_count + queued_slots.size();
    check_hold = readback;
    read_table_image(1'b1, after);
    settle(readback);
    compare_image("update after an UPDATE ended at once", after, 1'b1);
    release_hold();
    note($sformatf("update from slot %0d: UPDATING clear and BANK 1 from slot %0d, UPDATE_CYCLES %0d", start, done, count));

    // the same update, with UPDATE_CYCLES read next to its end
    reset_pulse(1'b1, 1'b0, 20.0);
    restore_setup();
    drain();
    check_hold = edge_count;
    count_address = (count[7:0] != 8'd0) ? ADDR_UPDATE_CYCLES : ADDR_UPDATE_CYCLES + 16'd1;
    queue_write(ADDR_CTRL, UPDATE);
    mark = mark_last();
    for (int s = 1; s <= length + 12; s++)
      if (s >= length - 4 && s <= length + 3) tickets.push_back(queue_read(count_address));
      else void'(queue_read(ADDR_STATUS));
    slot_of(mark, second);
    update_done_at[second + length] = 1'b1;
    count_slot = -1;
    foreach (tickets[n]) begin
      wait_response(tickets[n], data);
      if (count_slot < 0 && data !== 8'd0) count_slot = response_slot[tickets[n]];
    end
    drain();
    read_register(ADDR_UPDATE_CYCLES, repeated);
    if (repeated !== count)
      fail($sformatf("the repeated update counted %0d cycles, the first %0d", repeated, count));
    else if (count_slot != second + length)
      fail($sformatf("UPDATE_CYCLES changed in slot %0d, %0d slots after the UPDATE; UPDATING fell and BANK changed after %0d",
                     count_slot, count_slot - second, length));
    release_hold();
  endtask

  // commands that the clk_dp side ends at once after rst_obs_n, and the
  // slot in which UPDATE_CYCLES changes
  task automatic ended_commands();
    int first;
    watchdog_ns = watchdog_ns + 40000.0;
    stream_on = 1'b0;
    drain();
    write_register(ADDR_CTRL, CLEAR);
    first_kept_slot(first);
    for (int apart = 5; apart >= 1; apart--) ended_capture(first, apart, apart == 1);
    ended_update_and_count(first);
  endtask

  // Two captures, the first of which leaves the done toggle at 1. In the
  // second, rst_obs_n falls before_edge ahead of a clk_obs edge after the
  // reference side has completed and while the observation side still
  // records. The capture must end with ABORTED and never show CAPTURED.
  task automatic obs_reset_in_done_crossing(real before_edge, real reset_delay, real toggle_delay,
                                            output bit wrong);
    int trigger;
    int done;
    int mark;
    int complete;
    int ended;
    int tickets [$];
    logic [7:0] status;
    logic [7:0] previous;

    capture(16'h0000, 0, trigger, done);
    release_hold();
    write_register(ADDR_OBS_DELAY, 16'd24);
    obs_reset_delay_ns = reset_delay;
    done_delay_ns = toggle_delay;

    queue_write(ADDR_CTRL, CAPTURE);
    mark = mark_last();
    queue_empty(515);
    for (int n = 0; n < 70; n++) tickets.push_back(queue_read(ADDR_STATUS));
    slot_of(mark, trigger);
    check_hold = trigger + 500;
    while (edge_count < trigger + 528) @(slot_tick);
    @(posedge clk_obs);
    #(obs_period_ns - before_edge);
    drive_reset_obs(1'b0);
    repeat (13) @(posedge clk_obs);
    #(obs_period_ns / 4.0);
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
    if (complete >= 0) capture_done_at[complete] = 1'b1;
    if (ended >= 0) obs_reset_at[ended] = 1'b1;
    for (int r = ended; r < ended + 2; r++) status_mask_at[r] = 8'hd1;
    wrong = complete >= 0 || ended < 0 || !status[ST_ABORTED] || status[ST_CAPTURING] || status[ST_CAPTURED];
    if (complete >= 0)
      fail($sformatf("rst_obs_n %0.3f ns before a clk_obs edge, delays %0.2f and %0.2f ns: CAPTURED rose in slot %0d, then STATUS %h",
                     before_edge, reset_delay, toggle_delay, complete, status));
    else if (wrong)
      fail($sformatf("rst_obs_n %0.3f ns before a clk_obs edge, delays %0.2f and %0.2f ns: STATUS %h",
                     before_edge, reset_delay, toggle_delay, status));
    release_hold();

    obs_reset_delay_ns = 0.0;
    done_delay_ns = 0.0;
    write_register(ADDR_OBS_DELAY, 16'(obs_delay));
    write_register(ADDR_CTRL, CLEAR);
  endtask

  // rst_dp_n alone, after_edge behind a clk_obs edge, with the observation
  // side idle and the request toggle at 1 after one capture. No observation
  // capture may start, so word 0 of observation memory 0 keeps the value
  // that the capture wrote.
  task automatic dp_reset_in_request_crossing(real after_edge, real reset_delay, real toggle_delay,
                                              output bit wrong);
    int trigger;
    int done;
    logic [15:0] addresses [$];
    logic [7:0] data [$];
    logic [63:0] before_reset;
    logic [63:0] after_reset;

    capture(16'h0000, 0, trigger, done);
    release_hold();
    for (int y = 0; y < 8; y++) addresses.push_back(OBS_BASE | 16'(y));
    read_bytes(addresses, data);
    foreach (data[y]) before_reset[8 * y +: 8] = data[y];
    dp_reset_delay_ns = reset_delay;
    request_delay_ns = toggle_delay;
    drain();
    @(posedge clk_obs);
    #(after_edge);
    drive_reset_dp(1'b0);
    #(21.0);
    @(slot_tick);
    #(dp_period_ns / 4.0);
    drive_reset_dp(1'b1);
    wait_slots(12);
    read_bytes(addresses, data);
    foreach (data[y]) after_reset[8 * y +: 8] = data[y];
    wrong = after_reset !== before_reset;
    if (wrong)
      fail($sformatf("rst_dp_n %0.3f ns after a clk_obs edge, delays %0.2f and %0.2f ns: observation word 0 changed from %h to %h",
                     after_edge, reset_delay, toggle_delay, before_reset, after_reset));
    dp_reset_delay_ns = 0.0;
    request_delay_ns = 0.0;
  endtask

  // Each reset against the toggle that it clears, with its fall swept over
  // a clk_obs period in 50 ps steps, for wire delays in both orders and at
  // the bounds of the crossing constraints. Only crossing_tb applies the
  // delays, and the bench alone runs the same steps without them.
  task automatic run_crossings();
    real reset_delays [4];
    real toggle_delays [4];
    real fall;
    int trials;
    int wrong_count;
    int late_before;
    bit wrong;
    string crossing;

    watchdog_ns = 400000.0;
    power_up();
    obs_source = OBS_PATTERN;
    obs_delay = 0;
    @(posedge clk_obs);
    note($sformatf("clk_obs rises %0.3f ns after clk_dp", $realtime - last_dp_edge));

    // The last two pairs take the toggle almost at once and the reset near
    // the bound of its pin, one period of its own clock, and near that bound
    // plus one clk_dp period for the path from its synchronizer's output.
    for (int direction = 0; direction < 2; direction++) begin
      if (direction == 0) reset_delays = '{0.7, 0.1, obs_period_ns - 0.08, obs_period_ns + dp_period_ns - 0.08};
      else reset_delays = '{0.7, 0.1, dp_period_ns - 0.04, 2.0 * dp_period_ns - 0.04};
      toggle_delays = '{0.1, 0.7, 0.05, 0.05};
      for (int pair = 0; pair < 4; pair++) begin
        trials = 0;
        wrong_count = 0;
        late_before = late_samples;
        for (fall = 0.053; fall < obs_period_ns; fall += 0.05) begin
          if (direction == 0) obs_reset_in_done_crossing(fall, reset_delays[pair], toggle_delays[pair], wrong);
          else dp_reset_in_request_crossing(fall, reset_delays[pair], toggle_delays[pair], wrong);
          trials++;
          wrong_count += int'(wrong);
        end
        if (direction == 0) crossing = "rst_obs_n against the done toggle";
        else crossing = "rst_dp_n against the request toggle";
        note($sformatf("%s, delays %0.2f and %0.2f ns: %0d of %0d fall times wrong, %0d synchronizer samples delayed",
                       crossing, reset_delays[pair], toggle_delays[pair], wrong_count, trials, late_samples - late_before));
        if (delays_applied && late_samples == late_before)
          fail("the wire delays changed no synchronizer sample");
      end
    end
  endtask
