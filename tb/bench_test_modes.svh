  // test pins, driven from a module process like the resets
  function automatic void drive_test_pins(logic mode, logic enable, logic select);
    test_mode_level = mode;
    scan_en_level = enable;
    capture_select_level = select;
    -> test_change;
  endfunction

  // scan_clk finishes its period and stays low
  task automatic stop_scan();
    scan_running = 1'b0;
    wait (scan_idle);
  endtask

  task automatic start_scan();
    scan_running = 1'b1;
    wait (!scan_idle);
  endtask

  // distance from a moment ahead to the nearest edge of either fast clock
  function automatic real edge_distance(real ahead);
    real dp_half;
    real obs_half;
    real dp_offset;
    real obs_offset;
    dp_half = dp_period_ns / 2.0;
    obs_half = obs_period_ns / 2.0;
    dp_offset = $realtime + ahead - dp_fall_time;
    dp_offset = dp_offset - $floor(dp_offset / dp_half) * dp_half;
    obs_offset = $realtime + ahead - obs_fall_time;
    obs_offset = obs_offset - $floor(obs_offset / obs_half) * obs_half;
    if (dp_half - dp_offset < dp_offset) dp_offset = dp_half - dp_offset;
    if (obs_half - obs_offset < obs_offset) obs_offset = obs_half - obs_offset;
    return dp_offset < obs_offset ? dp_offset : obs_offset;
  endfunction

  // fractions of the clk_dp cycle spread over the sessions
  function automatic real session_phase(int session);
    real phase;
    phase = 0.11 + 0.29 * session;
    return phase - $floor(phase);
  endfunction

  // Test pins change at least 50 ps from every edge of both fast clocks,
  // because a change on an edge races the select registers in a simulation
  // without delays.
  task automatic wait_clear(real delay);
    real ahead;
    ahead = delay;
    for (int n = 0; n < 12 && edge_distance(ahead) < 0.05; n++) ahead += 0.07;
    #(ahead);
  endtask

  function automatic port_word_t port_word();
    port_word_t seen;
    seen.car_valid = drv_car_tvalid;
    seen.car = drv_car_tdata;
    seen.pk1_valid = drv_pk1_tvalid;
    seen.pk1 = drv_pk1_tdata;
    seen.pk2_valid = drv_pk2_tvalid;
    seen.pk2 = drv_pk2_tdata;
    seen.sts_valid = sts_tvalid;
    seen.sts = sts_tdata;
    return seen;
  endfunction

  // a word for the second pulse of a clk_dp capture, ahead of the stream
  function automatic void front_slot(logic user, logic [41:0] data, int ticket);
    slot_word_t item;
    item.valid = 1'b1;
    item.user = user;
    item.data = data;
    queued_slots.push_front(item);
    queued_sequence.push_front(ticket);
    queued_mark.push_front(-1);
  endfunction

  // One capture from shift mode and back to functional mode, with scan_clk
  // low from the entry to the exit. Select 0 gives two clk_dp pulses and so
  // two slots, select 1 two clk_obs pulses and so two observation words.
  // scan_en falls at a fraction of the clk_dp cycle after a rising edge, in
  // the next cycle when later is set, which also moves it against clk_obs.
  task automatic test_capture(logic select, real phase, bit later, int pulse_word);
    int dp_before;
    int obs_before;
    port_word_t ports_before;
    realtime fall;
    string domain;

    // shift mode with no shift edge
    stop_scan();
    @(posedge clk_dp);
    wait_clear(dp_period_ns / 4.0);
    drive_test_pins(1'b1, 1'b1, 1'b0);
    #(6.0);
    drive_test_pins(1'b1, 1'b1, select);
    case (pulse_word)
      1: begin
        front_slot(1'b1, {9'd0, 1'b1, ADDR_STATUS, 16'd0}, read_sequence);
        read_sequence++;
      end
      2: front_slot(1'b1, {9'd0, 1'b0, ADDR_CTRL, SWAP}, -1);
      default: ;
    endcase
    #(6.0);
    dp_before = dp_pulses_expected;
    obs_before = obs_pulses_expected;
    ports_before = port_word();

    // capture
    @(posedge clk_dp);
    if (later) @(posedge clk_dp);
    wait_clear(phase * dp_period_ns);
    fall = $realtime - last_dp_edge;
    dp_capture_armed = !select;
    obs_capture_armed = select;
    drive_test_pins(1'b1, 1'b0, select);
    #(select ? 25.0 : 20.0);
    if (dp_capture_edges > 0 || obs_capture_edges > 0 || dp_capture_armed || obs_capture_armed)
      fail("capture window closed before the expected pulses");
    if (dp_pulses_expected - dp_before != (select ? 0 : 2) || obs_pulses_expected - obs_before != (select ? 2 : 0))
      fail("capture pulses counted wrong");
    if (select && port_word() !== ports_before)
      fail("drive or status ports moved in a clk_obs capture");

    // back to shift, then to functional mode
    drive_test_pins(1'b1, 1'b1, select);
    #(2.0);
    drive_test_pins(1'b1, 1'b1, 1'b0);
    #(6.0);
    if (select && port_word() !== ports_before)
      fail("drive or status ports moved in shift after a clk_obs capture");
    @(posedge clk_dp);
    wait_clear(dp_period_ns / 4.0);
    drive_test_pins(1'b0, 1'b0, 1'b0);
    start_scan();
    domain = select ? "clk_obs" : "clk_dp";
    note($sformatf("%s capture, scan_en fell %0d ps after a clk_dp rise", domain, int'(fall * 1000.0)));
  endtask

  // No session gives a shift edge, because in the final netlist shift
  // edges move the scan chains. scan_clk runs in functional mode only,
  // where the clock muxes ignore it.
  task automatic run_scan();
    int trigger;
    int done;
    int mark;
    int session;
    int dp_inside;
    int obs_inside;
    logic [7:0] status;
    logic [15:0] value;
    window_t window;
    window_t reference_words;

    power_up();
    setup_registers();
    setup_tables(0, 1);
    start_tones(2900.0);
    obs_source = OBS_PATTERN;
    start_scan();
    stream_on = 1'b1;
    wait_slots(100);

    // stream, reads and a swap across the pulses
    session = 0;
    for (int round = 0; round < 2; round++) begin
      void'(queue_read(ADDR_STATUS));
      void'(queue_read(PK1_BASE + 16'd2));
      wait_slots(6);
      test_capture(1'b0, session_phase(session), session % 4 >= 2,
                   round == 0 ? 1 : 2);
      session++;
      wait_slots(30);
      void'(queue_read(ADDR_STATUS));
      wait_slots(3);
      test_capture(1'b1, session_phase(session), session % 4 >= 2, 0);
      session++;
      wait_slots(40);
    end
    read_status(value);

    // a capture with test captures of both domains inside it
    stream_on = 1'b0;
    drain();
    check_hold = edge_count + 500;
    queue_write(ADDR_CTRL, CAPTURE);
    mark = mark_last();
    queue_tones(512);
    slot_of(mark, trigger);
    trigger_time = $realtime;
    capture_trigger = trigger;
    dp_inside = 0;
    obs_inside = 0;
    for (int round = 0; round < 3; round++) begin
      while (edge_count < trigger + 30 + 130 * round) @(slot_tick);
      test_capture(1'b0, session_phase(session), session % 4 >= 2, 0);
      session++;
      dp_inside++;
      while (edge_count < trigger + 95 + 130 * round) @(slot_tick);
      test_capture(1'b1, session_phase(session), session % 4 >= 2, 0);
      session++;
      obs_inside++;
    end
    drain();
    poll_status(ST_CAPTURED, 1'b1, 200, done, status);
    capture_done_at[done] = 1'b1;
    check_hold = done;

    // Each clk_dp capture moves the clk_dp side two slots ahead of the
    // observation side, and each clk_obs capture moves the observation
    // side four samples ahead.
    if (done - trigger < 512 + 2 * obs_delay - 4 * obs_inside
        || done - trigger > 552 + 2 * obs_delay + 2 * dp_inside)
      fail($sformatf("capture of slot %0d completed after %0d slots", trigger, done - trigger));
    note($sformatf("capture from slot %0d complete in slot %0d (%0d slots)", trigger, done, done - trigger));

    // both windows, then the stream again
    queue_empty(24);
    drain();
    load_capture(done, window);
    read_reference_window(reference_words);
    release_hold();
    stream_on = 1'b1;
    wait_slots(200);
    stream_on = 1'b0;
  endtask
