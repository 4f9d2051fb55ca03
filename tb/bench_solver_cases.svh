  typedef enum int {CASE_WHITE, CASE_GAPS, CASE_TONES, CASE_CARRIER, CASE_ZERO, CASE_SAWTOOTH} case_stream_t;

  case_stream_t case_stream = CASE_WHITE;
  longint case_time = 0;
  real case_phase [2];

  // These runs outlast the 60 us watchdog, so each round moves it on.
  function automatic void extend_watchdog(real span_ns);
    if (watchdog_ns < $realtime + span_ns) watchdog_ns = $realtime + span_ns;
  endfunction

  function automatic void case_breakpoints();
    for (int k = 0; k < 32; k++) setup_bp[k] = 14'((7000 * k + 15) / 31);
    for (int k = 0; k < 31; k++)
      setup_rw[k] = 16'((65536 + (setup_bp[k + 1] - setup_bp[k]) / 2) / (setup_bp[k + 1] - setup_bp[k]));
    setup_rw[31] = '0;
  endfunction

  function automatic void flat_image(int carrier, int peak, output image_t image);
    for (int n = 0; n < 32; n++) begin
      image[0][n] = {48'd0, 16'(carrier)};
      image[1][n] = {48'd0, 16'(peak)};
      image[2][n] = {48'd0, 16'(peak)};
    end
  endfunction

  // rst_dp_n alone brings every register to its reset. Breakpoints then run
  // from 0 to 7000 in 31 equal segments, and both banks of every table are
  // flat. Every stream has its envelope equal to the magnitude.
  task automatic case_setup(int carrier, int peak);
    stream_on = 1'b0;
    drain();
    reset_pulse(1'b1, 1'b0, 20.0);
    case_breakpoints();
    queue_breakpoints();
    flat_image(carrier, peak, image_a);
    image_b = image_a;
    queue_table_image(image_a);
    queue_write(ADDR_CTRL, SWAP);
    queue_table_image(image_b);
    drain();
    amplifier.compression = 0.0;
    amplifier.half_sample = 1'b0;
    amplifier.fraction = 0.0;
  endtask

  function automatic void queue_case_sample(real re, real im, real magnitude);
    real envelope;
    envelope = $floor(magnitude + 0.5);
    if (envelope > 16383.0) envelope = 16383.0;
    queue_sample(14'($rtoi(envelope)), clip14(im), clip14(re));
    case_time++;
  endfunction

  // uniform phase, uniform over the disc of radius 6000
  function automatic void queue_white();
    real radius;
    real angle;
    real re;
    real im;
    radius = 6000.0 * $sqrt(real'($urandom_range(1000000)) / 1000000.0);
    angle = 6.283185307 * real'($urandom_range(1000000)) / 1000000.0;
    re = $floor(radius * $cos(angle) + 0.5);
    im = $floor(radius * $sin(angle) + 0.5);
    queue_case_sample(re, im, $sqrt(re * re + im * im));
  endfunction

  function automatic void queue_case(int count);
    real angle [2];
    real re;
    real im;
    real magnitude;
    int draw;
    for (int n = 0; n < count; n++)
      case (case_stream)
        CASE_WHITE: queue_white();
        CASE_ZERO: queue_case_sample(0.0, 0.0, 0.0);

        // about one slot in ten empty or a STATUS read
        CASE_GAPS: begin
          draw = $urandom_range(19);
          if (draw == 0) queue_empty();
          else if (draw == 1) void'(queue_read(ADDR_STATUS));
          else queue_white();
        end

        // 2900 (exp(j(2 pi 0.008 n + p1)) + exp(j(2 pi 0.012 n + p2)))
        CASE_TONES: begin
          angle[0] = 6.283185307 * 0.008 * real'(case_time) + case_phase[0];
          angle[1] = 6.283185307 * 0.012 * real'(case_time) + case_phase[1];
          re = $floor(2900.0 * ($cos(angle[0]) + $cos(angle[1])) + 0.5);
          im = $floor(2900.0 * ($sin(angle[0]) + $sin(angle[1])) + 0.5);
          queue_case_sample(re, im, $sqrt(re * re + im * im));
        end

        // magnitude rising from 100 to 6900 every 512 samples, uniform phase
        CASE_SAWTOOTH: begin
          magnitude = 100.0 + 6800.0 * real'(case_time % 512) / 512.0;
          angle[0] = 6.283185307 * real'($urandom_range(1000000)) / 1000000.0;
          queue_case_sample($floor(magnitude * $cos(angle[0]) + 0.5), $floor(magnitude * $sin(angle[0]) + 0.5),
                            magnitude);
        end

        // one carrier at +150 MHz, a(n) exp(j(2 pi 0.1333 n + p))
        default: begin
          magnitude = 3750.0 + 2250.0 * $sin(6.283185307 * real'(case_time) / 1024.0);
          angle[0] = 6.283185307 * 0.1333 * real'(case_time) + case_phase[0];
          queue_case_sample($floor(magnitude * $cos(angle[0]) + 0.5), $floor(magnitude * $sin(angle[0]) + 0.5),
                            magnitude);
        end
      endcase
  endfunction

  // A ramp of constant phase, magnitude 20 + rate k for k = 0 to 299
  function automatic void queue_ramp(real rate, real phase);
    real magnitude;
    for (int k = 0; k < 300; k++) begin
      magnitude = 20.0 + rate * real'(k);
      queue_case_sample($floor(magnitude * $cos(phase) + 0.5), $floor(magnitude * $sin(phase) + 0.5), magnitude);
    end
  endfunction

  // Error of the drives of the samples in slots from to to - 1: the power
  // of TARGET x minus the amplifier output, aligned, over the power of
  // TARGET x. TARGET is at its reset, 1.0.
  task automatic stream_error(int from, int to, output real ratio);
    slot_word_t item;
    port_word_t seen;
    real drive_i [3];
    real drive_q [3];
    real output_i;
    real output_q;
    real error;
    real power;
    while (edge_count < to + 20) @(slot_tick);
    error = 0.0;
    power = 0.0;
    for (int p = from; p < to; p++) begin
      item = in_log[ring(p)];
      if (!in_accepted[ring(p)] || !item.valid || item.user) continue;
      seen = out_log[ring(p + 18)];
      drive_i = '{seen.car_valid ? real'($signed(seen.car[13:0])) : 0.0,
                  seen.pk1_valid ? real'($signed(seen.pk1[13:0])) : 0.0,
                  seen.pk2_valid ? real'($signed(seen.pk2[13:0])) : 0.0};
      drive_q = '{seen.car_valid ? real'($signed(seen.car[27:14])) : 0.0,
                  seen.pk1_valid ? real'($signed(seen.pk1[27:14])) : 0.0,
                  seen.pk2_valid ? real'($signed(seen.pk2[27:14])) : 0.0};
      amplifier.respond(drive_i, drive_q, output_i, output_q);
      error += (real'($signed(item.data[13:0])) - output_i) ** 2 + (real'($signed(item.data[27:14])) - output_q) ** 2;
      power += real'($signed(item.data[13:0])) ** 2 + real'($signed(item.data[27:14])) ** 2;
    end
    ratio = (power > 0.0) ? error / power : 0.0;
  endtask

  // lead slots of the case's stream, then CAPTURE and the 512 slots after
  // it; ramp_rate > 0 gives a STATUS read and a ramp at the start
  task automatic case_capture(int lead, real ramp_rate, output int trigger, output int done);
    int mark;
    logic [7:0] status;
    drain();
    queue_case(lead);
    // the command takes the place of a sample, so the stream's time goes on
    queue_write(ADDR_CTRL, CAPTURE);
    mark = mark_last();
    case_time++;
    if (ramp_rate > 0.0) begin
      void'(queue_read(ADDR_STATUS));
      queue_ramp(ramp_rate, 6.283185307 * real'($urandom_range(1000)) / 1000.0);
      case_stream = CASE_WHITE;
      queue_case(211);
    end else queue_case(512);
    slot_of(mark, trigger);
    trigger_time = $realtime;
    capture_trigger = trigger;
    check_hold = trigger + 500;
    drain();
    poll_status(ST_CAPTURED, 1'b1, 400, done, status);
    capture_done_at[done] = 1'b1;
    check_hold = done;
    if (done - trigger < 512 + 2 * obs_delay || done - trigger > 512 + 2 * obs_delay + 40)
      fail($sformatf("capture of slot %0d completed after %0d cycles, expected %0d plus synchronizers",
                     trigger, done - trigger, 512 + 2 * obs_delay));
  endtask

  // Read the capture back, set LAG_NOMINAL at lag_offset from the true lag,
  // run the update and read the new active bank back.
  task automatic case_update(int done, int lag_offset, output image_t after);
    window_t window;
    logic [15:0] status;
    int readback;
    load_capture(done, window);
    release_hold();
    drain();
    check_hold = edge_count + 20;
    queue_write(ADDR_LAG_NOMINAL, 16'(true_lag + lag_offset));
    queue_write(ADDR_CTRL, UPDATE);
    queue_empty(20);
    finish_update_by_status(done);
    wait_slots(10);
    read_status(status);
    if (!status[ST_SWAPPED]) fail($sformatf("STATUS %h after an update of a solver case", status));
    readback = edge_count + queued_slots.size();
    check_hold = readback;
    read_table_image(status[ST_BANK], after);
    settle(readback);
    compare_image("solver case", after, status[ST_BANK]);
    release_hold();
  endtask

  // Four rounds of CAPTURE and UPDATE; the error is measured on the stream
  // of each capture and on one more stretch of 512 slots after the last.
  task automatic adapt_rounds(string what, int lead, output real error [5], output image_t after [4]);
    int trigger;
    int done;
    for (int round = 0; round < 4; round++) begin
      extend_watchdog(30000.0);
      case_capture(lead, 0.0, trigger, done);
      stream_error(trigger + 1, trigger + 513, error[round]);
      case_update(done, 0, after[round]);
    end
    trigger = edge_count + queued_slots.size();
    queue_case(512);
    stream_error(trigger, trigger + 512, error[4]);
    note($sformatf("%s: error %0.4f at the start, then %0.4f, %0.4f, %0.4f and %0.4f after each update", what,
                   error[0], error[1], error[2], error[3], error[4]));
  endtask

  function automatic void expect_adapted(string what, real error [5]);
    if (!(error[4] < error[0] / 10.0))
      fail($sformatf("%s: error %0.4f after four updates, from %0.4f at the start", what, error[4], error[0]));
  endfunction

  // Aligned filters (the resets) and a wideband stream: every pair of a
  // node is dependent, and a pair rule that held every dependent branch
  // would write back the gains that it read.
  task automatic aligned_filter_case();
    real error [5];
    image_t after [4];
    case_setup(16384, 5000);
    write_register(ADDR_COUNT_MIN, 16'd20);
    obs_delay = 1;
    write_register(ADDR_OBS_DELAY, 16'(obs_delay));
    amplifier.set_gain(0, 12000, 1500);
    amplifier.set_gain(1, 10000, -1500);
    amplifier.set_gain(2, 9000, 2500);
    amplifier.delay = 12;
    case_stream = CASE_GAPS;
    adapt_rounds("aligned filters, white samples", 200, error, after);
    expect_adapted("aligned filters, white samples", error);
  endtask

  // two tones, narrowband whatever the filters
  task automatic two_tone_case();
    real error [5];
    image_t after [4];
    case_setup(16384, 5000);
    write_register(ADDR_COUNT_MIN, 16'd20);
    obs_delay = 1;
    write_register(ADDR_OBS_DELAY, 16'(obs_delay));
    queue_coefficients(1, -1024, 9216, 9216, -1024);
    queue_coefficients(2, 3000, 13384, 0, 0);
    drain();
    amplifier.set_gain(0, 13000, 1500);
    amplifier.set_gain(1, 10000, -1500);
    amplifier.set_gain(2, 9000, 2500);
    amplifier.delay = 12;
    case_stream = CASE_TONES;
    case_phase[0] = 6.283185307 * real'($urandom_range(1000)) / 1000.0;
    case_phase[1] = 6.283185307 * real'($urandom_range(1000)) / 1000.0;
    adapt_rounds("two tones", 200, error, after);
    expect_adapted("two tones", error);
  endtask

  task automatic run_adapt_cases();
    aligned_filter_case();
    two_tone_case();
  endtask

  // SR-6: equal filters and equal peaking gains, and an amplifier that
  // treats both peaks alike. The peaking gains must stay equal at every
  // node through repeated updates, and the loop must still adapt.
  task automatic run_equal_peak_case();
    real error [5];
    image_t after [4];
    int node;
    case_setup(16384, 5000);
    queue_coefficients(1, -1024, 9216, 9216, -1024);
    queue_coefficients(2, -1024, 9216, 9216, -1024);
    drain();
    obs_delay = 1;
    write_register(ADDR_OBS_DELAY, 16'(obs_delay));
    amplifier.set_gain(0, 12000, 1500);
    amplifier.set_gain(1, 10000, -1500);
    amplifier.set_gain(2, 10000, -1500);
    amplifier.delay = 12;
    case_stream = CASE_GAPS;
    adapt_rounds("equal peaks", 200, error, after);
    for (int round = 0; round < 4; round++) begin
      node = -1;
      for (int n = 31; n >= 0; n--)
        if (after[round][1][n][31:0] !== after[round][2][n][31:0]) node = n;
      if (node >= 0)
        fail($sformatf("equal peaks: update %0d left peak 1 at %s and peak 2 at %s at node %0d", round + 1,
                       word_text(after[round][1][node]), word_text(after[round][2][node]), node));
    end
    if (first_gain_change(image_a, after[3], 1, 0, 31) < 0) fail("equal peaks: no peaking gain changed");
    expect_adapted("equal peaks", error);
  endtask

  // largest change of a carrier gain from node first up, relative to 1.0,
  // over the nodes that the last update solved from at least fewest samples
  function automatic real carrier_move(image_t after, int first, output int node, input int fewest = 0);
    real move;
    real largest;
    largest = 0.0;
    node = first;
    for (int n = first; n < 32; n++) begin
      if (fewest > 0 && model.last_update.count[n] < longint'(fewest)) continue;
      move = $sqrt((real'($signed(after[0][n][15:0])) - 16384.0) ** 2 + real'($signed(after[0][n][31:16])) ** 2) / 16384.0;
      if (move > largest) begin
        largest = move;
        node = n;
      end
    end
    return largest;
  endfunction

  // One round on a transmitter that is already right: the tables written
  // again, a wait, one capture and one update judged alone.
  task automatic right_round(int lead, real ramp_rate, int lag_offset, output image_t after, output real position);
    int trigger;
    int done;
    extend_watchdog(30000.0);
    queue_table_image(image_a);
    queue_write(ADDR_CTRL, SWAP);
    write_register(ADDR_OBS_DELAY, 16'(obs_delay));
    case_capture(lead, ramp_rate, trigger, done);
    case_update(done, lag_offset, after);
    position = real'(model.last_update.position) / 16384.0;
  endtask

  // SR-4: a ramp that starts right after the capture command, after white
  // samples or after silence, with the search placed anywhere within three
  // lags of the truth. As in the lag run, the 1% holds from the first node
  // at an envelope of 1,400, below which the 10-bit reference samples leave
  // the fit noisy.
  task automatic ramp_case();
    image_t after;
    real move;
    real move_low;
    real position;
    real rate;
    int node;
    int node_low;
    int offset;
    int first;
    case_setup(16384, 0);
    amplifier.set_gain(0, 16384, 0);
    amplifier.delay = 12;
    first = 0;
    while (setup_bp[first] < 1400) first++;
    for (int round = 0; round < 6; round++) begin
      obs_delay = round % 3;
      offset = $urandom_range(6) - 3;
      rate = real'($urandom_range(16, 27));
      case_stream = (round % 2 == 0) ? CASE_WHITE : CASE_ZERO;
      right_round($urandom_range(300, 400), rate, offset, after, position);
      move = carrier_move(after, first, node);
      move_low = carrier_move(after, 0, node_low);
      note($sformatf("ramp after %s: rate %0.0f, OBS_DELAY %0d, LAG_NOMINAL %0d, true lag %0d, F %0.4f, largest carrier move %0.2f%% at node %0d, %0.2f%% from node %0d up",
                     (round % 2 == 0) ? "white samples" : "silence", rate, obs_delay, true_lag + offset, true_lag,
                     position, 100.0 * move_low, node_low, 100.0 * move, first));
      if (position < real'(true_lag) - 0.5 || position >= real'(true_lag) + 0.5)
        fail($sformatf("ramp: F %0.4f for a true lag of %0d", position, true_lag));
      if (move >= 0.01)
        fail($sformatf("ramp: carrier gain of node %0d moved by %0.2f%%", node, 100.0 * move));
    end
  endtask

  // carrier case capture at baseband, and the entries of its metric
  real baseband_observation [512][2];
  real baseband_reference [512][2];
  int metric_first;
  int metric_last;

  // metric of a continuous lag at baseband, where the carrier's turn over the
  // lag is one common phase and a cubic Lagrange interpolator places this
  // narrow envelope within 0.001 sample
  function automatic real carrier_metric(real lag);
    real tap [4];
    real fraction;
    real shifted [2];
    real correlation [2];
    real energy;
    int whole;
    whole = $rtoi($floor(lag));
    fraction = lag - real'(whole);
    tap[0] = -fraction * (fraction - 1.0) * (fraction - 2.0) / 6.0;
    tap[1] = (fraction + 1.0) * (fraction - 1.0) * (fraction - 2.0) / 2.0;
    tap[2] = -(fraction + 1.0) * fraction * (fraction - 2.0) / 2.0;
    tap[3] = (fraction + 1.0) * fraction * (fraction - 1.0) / 6.0;
    correlation = '{0.0, 0.0};
    energy = 0.0;
    for (int n = metric_first; n <= metric_last; n++) begin
      shifted = '{0.0, 0.0};
      for (int k = 0; k < 4; k++) begin
        shifted[0] += tap[k] * baseband_observation[n + whole + k - 1][0];
        shifted[1] += tap[k] * baseband_observation[n + whole + k - 1][1];
      end
      correlation[0] += shifted[0] * baseband_reference[n][0] + shifted[1] * baseband_reference[n][1];
      correlation[1] += shifted[1] * baseband_reference[n][0] - shifted[0] * baseband_reference[n][1];
      energy += shifted[0] ** 2 + shifted[1] ** 2;
    end
    return (energy > 0.0) ? (correlation[0] ** 2 + correlation[1] ** 2) / energy : 0.0;
  endfunction

  // best lag from LAG_NOMINAL - 3 to LAG_NOMINAL + 2, over the entries of the
  // solver's whole-capture metrics (32 to 507 - LAG_NOMINAL)
  function automatic real best_carrier_lag(window_t reference_words, window_t observation, int nominal);
    logic [31:0] entry;
    logic [31:0] sample;
    real angle;
    real value [2];
    real best;
    real top;
    real metric;
    real low;
    real high;
    real left;
    real right;
    real left_metric;
    real right_metric;
    for (int n = 0; n < 512; n++) begin
      angle = 6.283185307 * 0.1333 * real'(n);
      sample = observation[n / 2][32 * (n % 2) +: 32];
      value = '{real'($signed(sample[15:0])), real'($signed(sample[31:16]))};
      baseband_observation[n] = '{value[0] * $cos(angle) + value[1] * $sin(angle), value[1] * $cos(angle) - value[0] * $sin(angle)};
      entry = reference_words[n / 2][32 * (n % 2) +: 32];
      value = '{real'($signed(entry[21:12])), real'($signed(entry[31:22]))};
      baseband_reference[n] = '{value[0] * $cos(angle) + value[1] * $sin(angle), value[1] * $cos(angle) - value[0] * $sin(angle)};
    end
    metric_first = 32;
    metric_last = 507 - nominal;

    // grid
    best = real'(nominal - 3);
    top = carrier_metric(best);
    for (int step = 1; step <= 100; step++) begin
      metric = carrier_metric(real'(nominal - 3) + 0.05 * real'(step));
      if (metric > top) begin
        top = metric;
        best = real'(nominal - 3) + 0.05 * real'(step);
      end
    end

    // golden section
    low = (best - 0.05 > real'(nominal - 3)) ? best - 0.05 : real'(nominal - 3);
    high = (best + 0.05 < real'(nominal + 2)) ? best + 0.05 : real'(nominal + 2);
    left = high - 0.618034 * (high - low);
    right = low + 0.618034 * (high - low);
    left_metric = carrier_metric(left);
    right_metric = carrier_metric(right);
    while (high - low > 0.001) begin
      if (left_metric > right_metric) begin
        high = right;
        right = left;
        right_metric = left_metric;
        left = high - 0.618034 * (high - low);
        left_metric = carrier_metric(left);
      end else begin
        low = left;
        left = right;
        left_metric = right_metric;
        right = low + 0.618034 * (high - low);
        right_metric = carrier_metric(right);
      end
    end
    return (low + high) / 2.0;
  endfunction

  // SR-3: a narrow carrier with a fraction of delay drawn for each capture,
  // judged against the best lag that the capture allows. Nodes of fewer than
  // 32 samples are not judged, because at the start of the capture they take
  // the smeared gap of the CAPTURE slot.
  task automatic carrier_case();
    image_t after;
    window_t reference_words;
    real move;
    real position;
    real delay;
    real best;
    real error;
    real bound;
    int node;
    case_setup(16384, 0);
    amplifier.set_gain(0, 16384, 0);
    amplifier.delay = 24;
    obs_delay = 1;
    case_stream = CASE_CARRIER;
    case_phase[0] = 6.283185307 * real'($urandom_range(1000)) / 1000.0;
    for (int round = 0; round < 6; round++) begin
      amplifier.fraction = real'($urandom_range(999)) / 1000.0;
      right_round($urandom_range(300, 400), 0.0, 0, after, position);
      read_reference_window(reference_words);
      best = best_carrier_lag(reference_words, observation_windows[observation_windows.size() - 1], true_lag);
      delay = real'(true_lag) + amplifier.fraction;
      error = (best > delay) ? best - delay : delay - best;
      bound = 2.0 * $sin(3.14159265358979 * 0.1333 * (error + 0.03)) + 0.015;
      move = carrier_move(after, 0, node, 32);
      note($sformatf("carrier: true lag %0.3f, best lag %0.4f (error %0.4f), F %0.4f, F - best %0.4f, bound %0.2f%%, largest carrier move %0.2f%% at node %0d",
                     delay, best, error, position, position - best, 100.0 * bound, 100.0 * move, node));
      if (position - delay >= 0.5 || delay - position >= 0.5)
        fail($sformatf("carrier: F %0.4f for a true lag of %0.3f", position, delay));
      if (position - best > 0.03 || best - position > 0.03)
        fail($sformatf("carrier: F %0.4f is %0.4f from the best lag %0.4f", position, position - best, best));
      if (move > bound)
        fail($sformatf("carrier: carrier gain of node %0d moved by %0.2f%%, over the bound of %0.2f%%", node,
                       100.0 * move, 100.0 * bound));
    end
    amplifier.fraction = 0.0;
  endtask

  task automatic run_lag_cases();
    ramp_case();
    carrier_case();
  endtask
