  // Edges are placed from the start time rather than by repeated half
  // periods, so the 1 ps precision does not pull the frequency off.
  initial begin : clock_dp_generator
    realtime start;
    longint unsigned half;
    @(clocks_start);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * dp_period_ns / 2.0 - $realtime);
      if (dp_running || clk_dp) clk_dp = ~clk_dp;
    end
  end

  initial begin : clock_obs_generator
    realtime start;
    longint unsigned half;
    @(clocks_start);
    #(obs_phase_ns);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * obs_period_ns / 2.0 - $realtime);
      if (obs_running || clk_obs) clk_obs = ~clk_obs;
    end
  end

  always @(reset_change) begin
    rst_dp_n = reset_dp_level;
    rst_obs_n = reset_obs_level;
  end

  always @(negedge rst_dp_n) reset_epoch++;

  always @(test_change) begin
    test_mode = test_mode_level;
    scan_en = scan_en_level;
    test_capture_sel = capture_select_level;
  end

  always @(clk_obs) obs_edge_time = $realtime;
  always @(posedge clk_dp) last_dp_edge = $realtime;

  // One slot for every edge that reaches the clk_dp registers: the raw
  // clock in functional mode and the two pulses of a clk_dp capture.
  task automatic slot_edge();
    int e;
    int r;
    slot_word_t item;
    int ticket;
    int mark;
    port_word_t seen;

    e = edge_count;

    // ports of cycle e - 1
    seen.car_valid = drv_car_tvalid;
    seen.car = drv_car_tdata;
    seen.pk1_valid = drv_pk1_tvalid;
    seen.pk1 = drv_pk1_tdata;
    seen.pk2_valid = drv_pk2_tvalid;
    seen.pk2 = drv_pk2_tdata;
    seen.sts_valid = sts_tvalid;
    seen.sts = sts_tdata;
    if (!rst_dp_n) edges_since_reset = 0;
    else edges_since_reset++;
    if (e > 0) begin
      out_log[steps.ring(e - 1)] = seen;
      out_epoch[steps.ring(e - 1)] = reset_epoch;
      out_reset_age[steps.ring(e - 1)] = edges_since_reset;
    end
    drive_count[0] += longint'(drv_car_tvalid);
    drive_count[1] += longint'(drv_pk1_tvalid);
    drive_count[2] += longint'(drv_pk2_tvalid);

    // a read answered in cycle e - 1 was asked in slot e - 9
    if (sts_tvalid && e >= 9) begin
      r = steps.ring(e - 9);
      if (in_sequence[r] >= 0) begin
        response[in_sequence[r]] = sts_tdata;
        response_slot[in_sequence[r]] = e - 9;
      end
    end

    // slot e - 1 is taken at this edge only after two clean edges of reset
    reset_history = {reset_history[1:0], rst_dp_n};
    if (e > 0) begin
      in_accepted[steps.ring(e - 1)] = &reset_history;
      in_epoch[steps.ring(e - 1)] = reset_epoch;
    end

    // next slot
    if (queued_slots.size() > 0) begin
      item = queued_slots.pop_front();
      ticket = queued_sequence.pop_front();
      mark = queued_mark.pop_front();
    end else begin
      item = '0;
      ticket = -1;
      mark = -1;
    end
    if (mark >= 0) mark_slot[mark] = e;
    // Inputs change a quarter period after the edge, clear of the clock
    // tree's zero-delay skew in gate-level runs.
    s_axis_tvalid <= #(dp_period_ns / 4.0) item.valid;
    s_axis_tuser <= #(dp_period_ns / 4.0) item.user;
    s_axis_tdata <= #(dp_period_ns / 4.0) item.data;
    in_log[steps.ring(e)] = item;
    in_sequence[steps.ring(e)] = ticket;
    in_accepted[steps.ring(e)] = 1'b0;
    if (ticket >= 0) request_slot[ticket] = e;

    steps.observe_drives(seen);
    edge_count = e + 1;
    steps.check_progress(e);
    -> slot_tick;
  endtask

  task automatic obs_edge();
    complex16_t even;
    complex16_t odd;
    logic [63:0] word;
    logic valid;
    int index;
    int cycle;

    even = '0;
    odd = '0;
    cycle = -1;
    if (obs_fifo.size() >= 2) begin
      even = obs_fifo.pop_front();
      odd = obs_fifo.pop_front();
      cycle = obs_fifo_cycle.pop_front();
      void'(obs_fifo_cycle.pop_front());
    end
    case (obs_source)
      OBS_PATTERN: begin
        even.i = 16'(2 * obs_pattern);
        even.q = ~16'(2 * obs_pattern);
        odd.i = 16'(2 * obs_pattern + 1);
        odd.q = ~16'(2 * obs_pattern + 1);
        obs_pattern++;
      end
      OBS_SILENT: begin
        even = '0;
        odd = '0;
      end
      default: ;
    endcase
    // a capture whose observation starts silent
    if (obs_silent_words > 0 && $realtime >= trigger_time
        && $realtime < trigger_time + real'(obs_silent_words) * obs_period_ns) begin
      even = '0;
      odd = '0;
    end
    word = observation_word(even, odd);
    valid = !(obs_invalid_every > 0 && obs_word_count % obs_invalid_every == obs_invalid_every - 1);
    obs_tdata <= #(obs_period_ns / 4.0) word;
    obs_tvalid <= #(obs_period_ns / 4.0) valid;

    // what the memory would hold if this word were written
    index = obs_word_count % SENT_SIZE;
    sent_word[index] = valid ? word : '0;
    sent_time[index] = $realtime;
    sent_cycle[index] = cycle;
    obs_word_count++;
  endtask

  // The select registers load test_mode & scan_en on the falling edge. A
  // rising edge reaches the registers in functional mode only when the
  // select is low and test_mode is low at the gate latch, so leaving test
  // mode in the low phase of a clock costs that clock one edge.
  always @(negedge clk_dp) begin
    dp_fall_time = $realtime;
    dp_select = test_mode & scan_en;
    if (dp_capture_armed) begin
      dp_capture_armed = 1'b0;
      dp_capture_edges = 5;
    end
  end

  always @(negedge clk_obs) begin
    obs_fall_time = $realtime;
    obs_select = test_mode & scan_en;
    if (obs_capture_armed) begin
      obs_capture_armed = 1'b0;
      obs_capture_edges = 5;
    end
  end

  // capture pulses on rising edges 4 and 5 after the first falling edge
  // that follows the fall of scan_en
  always @(posedge clk_dp)
    if (!dp_select && !test_mode) slot_edge();
    else if (dp_capture_edges > 0) begin
      dp_capture_edges--;
      if (dp_capture_edges < 2) begin
        slot_edge();
        dp_pulses_expected++;
      end
    end

  always @(posedge clk_obs)
    if (!obs_select && !test_mode) obs_edge();
    else if (obs_capture_edges > 0) begin
      obs_capture_edges--;
      if (obs_capture_edges < 2) begin
        obs_edge();
        obs_pulses_expected++;
      end
    end

  // scan_clk runs whole periods, low half first, and stops low
  initial begin : scan_clock_generator
    forever begin
      if (!scan_running) begin
        scan_idle = 1'b1;
        wait (scan_running);
        scan_idle = 1'b0;
      end
      #(scan_period_ns / 2.0);
      scan_clk = 1'b1;
      #(scan_period_ns / 2.0);
      scan_clk = 1'b0;
    end
  end

  always @(slot_tick) begin : stream_filler
    if (stream_on)
      while (queued_slots.size() < 4) steps.queue_tone_sample();
  end
