/* verilator lint_off WIDTHEXPAND */
module dse_model_test;

  import dse_model_pkg::*;
  import dse_solver_model_pkg::*;
  import dse_stream_model_pkg::*;
  import dse_pa_model_pkg::*;

  localparam real PI = 3.14159265358979;

  int passed = 0;
  int failed = 0;

  function automatic void check(string name, longint got, longint expected);
    if (got == expected) begin
      passed++;
      $display("pass  %s = %0d", name, got);
    end else begin
      failed++;
      $display("FAIL  %s = %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_true(string name, bit condition, string detail);
    if (condition) begin
      passed++;
      $display("pass  %s (%s)", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s (%s)", name, detail);
    end
  endfunction

  function automatic sample_t make_sample(int i, int q);
    sample_t x;
    x.i = 14'(i);
    x.q = 14'(q);
    return x;
  endfunction

  function automatic table_word_t make_word(int gain_i, int gain_q, int slope_i, int slope_q);
    table_word_t word;
    word.gain_i = 16'(gain_i);
    word.gain_q = 16'(gain_q);
    word.slope_i = 16'(slope_i);
    word.slope_q = 16'(slope_q);
    return word;
  endfunction

  // live path functions, hand-computed values

  task automatic test_live_path();
    breakpoints_t bp;
    widths_t rw;
    segment_t seg;
    sample_t d;
    coefficients_t c;

    for (int k = 0; k < NODES; k++) begin
      bp[k] = 14'(512 * k);
      rw[k] = (k < 31) ? 16'd128 : 16'd0;
    end
    seg = find_segment(14'd1300, bp, rw);
    check("segment k, envelope 1300", seg.k, 2);
    check("segment offset, envelope 1300", seg.offset, 276);
    check("segment t, envelope 1300", seg.t, 35328);
    seg = find_segment(14'd16383, bp, rw);
    check("segment k, full scale", seg.k, 31);
    check("segment offset, full scale", seg.offset, 511);
    check("segment t, full scale", seg.t, 0);

    bp[0] = 14'd200;
    seg = find_segment(14'd100, bp, rw);
    check("segment below range k", seg.k, 0);
    check("segment below range offset", seg.offset, 0);
    check("segment below range flag", seg.below, 1);

    bp[0] = 14'd0;
    bp[1] = 14'd1000;
    rw[0] = 16'd200;
    seg = find_segment(14'd600, bp, rw);
    check("segment t saturates", seg.t, 65535);

    d = branch_product(make_word(16384, 0, 256, -512), 14'd100, make_sample(1000, -500));
    check("product I", d.i, 1000);
    check("product Q", d.q, -515);
    check("interpolation floors a negative slope", interpolate(make_word(16384, 0, -3, 0), 14'd1).i, 16383);
    d = branch_product(make_word(32767, 0, 32767, 0), 14'd16383, make_sample(8191, 8191));
    check("product saturates high", d.i, 8191);
    d = branch_product(make_word(-32768, 0, 0, 0), 14'd0, make_sample(8191, 0));
    check("product saturates low", d.i, -8192);

    c = {-16'sd1024, 16'sd9216, 16'sd9216, -16'sd1024};
    d = peak_filter(make_sample(100, 0), make_sample(200, 0), make_sample(300, 0), make_sample(400, 0), c);
    check("half-sample filter", d.i, 250);
    c = {16'sd0, 16'sd0, 16'sd16384, 16'sd0};
    d = peak_filter(make_sample(100, 7), make_sample(-200, -8), make_sample(300, 9), make_sample(400, 1), c);
    check("pass-through filter I", d.i, -200);
    check("pass-through filter Q", d.q, -8);

    seg.k = 5'd2;
    seg.t = 16'd35328;
    check("reference entry", reference_entry(1, seg, make_sample(1000, -500)), 32'hf843f8a2);
    check("reference entry of an empty slot", reference_entry(0, seg, make_sample(1000, -500)), 0);
    check("reference entry saturates", entry_i(reference_entry(1, seg, make_sample(8191, -8192))), 511);
    check("reference entry lowest", entry_q(reference_entry(1, seg, make_sample(8191, -8192))), -512);
  endtask

  // stream model, configuration and capture

  dse_stream_model stream;

  function automatic slot_out_t config_write(logic [15:0] address, logic [15:0] data);
    return stream.step(1'b1, 1'b1, {9'd0, 1'b0, address, data});
  endfunction

  function automatic slot_out_t config_read(logic [15:0] address);
    return stream.step(1'b1, 1'b1, {9'd0, 1'b1, address, 16'd0});
  endfunction

  function automatic slot_out_t sample_slot(int envelope, int i, int q);
    return stream.step(1'b1, 1'b0, {14'(envelope), 14'(q), 14'(i)});
  endfunction

  function automatic slot_out_t empty_slot();
    return stream.step(1'b0, 1'b0, 42'd0);
  endfunction

  function automatic void stage_and_write(int table_index, int node, table_word_t word);
    slot_out_t out;
    for (int j = 0; j < 4; j++)
      out = config_write(16'(16'h00c0 + 2 * j), word[16*j +: 16]);
    out = config_write(16'h00c8, 16'((table_index << 5) | node));
  endfunction

  task automatic test_stream();
    slot_out_t out;
    stream = new();

    for (int k = 0; k < NODES; k++) begin
      out = config_write(16'(2 * k), 16'(512 * k));
      out = config_write(16'(16'h0040 + 2 * k), (k < 31) ? 16'd128 : 16'd0);
    end
    stage_and_write(0, 2, make_word(16384, 0, 256, -512));
    stage_and_write(1, 2, make_word(8192, 0, 0, 0));
    stage_and_write(2, 2, make_word(0, 4096, 0, 0));
    out = config_write(16'h0080, 16'h0008);
    out = config_read(16'h0082);
    check("BANK after SWAP", out.sts_data, 8'h01);

    out = sample_slot(1124, 1000, -500);
    check("configuration slot drives nothing", out.drive_valid, 0);
    out = empty_slot();
    check("carrier drive I", out.car.i, 1000);
    check("carrier drive Q", out.car.q, -515);
    check("peak 1 drive I", out.pk1.i, 500);
    check("peak 1 drive Q", out.pk1.q, -250);
    check("peak 2 drive I", out.pk2.i, 125);
    check("peak 2 drive Q", out.pk2.q, 250);
    out = empty_slot();
    check("empty slot drives nothing", out.drive_valid, 0);
    check("empty slot drive is zero", out.car, 0);

    out = config_write(16'h00a0, 16'hfc00);
    out = config_write(16'h00a2, 16'd9216);
    out = config_write(16'h00a4, 16'd9216);
    out = config_write(16'h00a6, 16'hfc00);
    out = sample_slot(1124, 1000, -500);
    out = sample_slot(1124, 1000, -500);
    check("first drive sees the next product I", out.pk1.i, 250);
    check("first drive sees the next product Q", out.pk1.q, -125);
    out = empty_slot();
    check("second drive sees the previous product I", out.pk1.i, 563);
    check("second drive sees the previous product Q", out.pk1.q, -281);
    check("carrier is not filtered", out.car.i, 1000);

    out = config_read(16'h0004);
    check("BP[2] low byte", out.sts_data, 8'h00);
    out = config_read(16'h0005);
    check("BP[2] high byte", out.sts_data, 8'h04);
    out = config_read(16'h1000 | (1 << 8) | (2 << 3) | 1);
    check("table window gain I high byte", out.sts_data, 8'h40);
    out = config_read(16'h1000 | (1 << 8) | (2 << 3) | 7);
    check("table window slope Q high byte", out.sts_data, 8'hfe);
    out = config_read(16'h1600);
    check("table 3 reads zero", out.sts_data, 0);
    out = config_read(16'h0200);
    check("unmapped address reads zero", out.sts_data, 0);

    out = config_write(16'h0080, 16'h0001);
    out = config_write(16'h00c8, 16'h0002);
    out = config_write(16'h0080, 16'h0008);
    out = config_read(16'h0082);
    check("STATUS while capturing, after refused requests", out.sts_data, 8'h13);
    out = sample_slot(1124, 1000, -500);
    for (int n = 1; n < CAPTURE_SLOTS - 4; n++)
      out = empty_slot();
    out = config_read(16'h2000);
    check("REF window read while owned", out.sts_data, 0);
    stream.capture_done();
    out = config_read(16'h200c);
    check("reference entry 3 byte 0", out.sts_data, 8'h22);
    out = config_read(16'h200f);
    check("reference entry 3 byte 3", out.sts_data, 8'hf8);
    out = config_read(16'h2008);
    check("reference entry 2, a configuration slot", out.sts_data, 0);
    check("reference entry 3 in memory", stream.reference_entry_at(3), 32'hf843f322);
    out = config_read(16'h0082);
    check("STATUS after the capture", out.sts_data, 8'h19);
    out = config_write(16'h0080, 16'h0010);
    out = config_read(16'h0082);
    check("STATUS after CLEAR", out.sts_data, 8'h09);
    check("refused TABLE_WRITE left the shadow word", stream.table_word(0, 1'b0, 2), 0);

    out = config_write(16'h0080, 16'h0002);
    out = config_read(16'h0082);
    check("STATUS with UPDATE running", out.sts_data, 8'h0d);
    stream.obs_reset();
    out = config_read(16'h0082);
    check("STATUS after rst_obs_n during the update", out.sts_data, 8'h21);
    out = config_read(16'h1000 | (2 << 3));
    check("shadow word after an abandoned update is not defined", out.sts_known, 0);
    stream.update_done();
    check("no swap after an abandoned update", stream.bank, 1);
  endtask

  // amplifier stand-in

  // 4000 exp(j 2 pi 0.1333 t) at a time t, real part 0 or imaginary part 1
  function automatic real tone(real time_point, int part);
    real angle;
    angle = 2.0 * PI * 0.1333 * time_point;
    return (part == 0) ? 4000.0 * $cos(angle) : 4000.0 * $sin(angle);
  endfunction

  task automatic test_pa();
    dse_pa_model pa;
    complex16_t y;
    real worst;
    real error;
    pa = new();
    pa.set_gain(0, 16384, 0);
    pa.set_gain(1, 0, 8192);
    pa.set_gain(2, 0, 0);
    pa.delay = 1;
    y = pa.observe(make_sample(100, 0), make_sample(10, 0), make_sample(0, 0));
    check("amplifier delay, first sample", y.i, 0);
    y = pa.observe(make_sample(0, 0), make_sample(0, 0), make_sample(0, 0));
    check("amplifier sum I", y.i, 100);
    check("amplifier sum Q", y.q, 5);
    pa.half_sample = 1;
    pa.clear();
    y = pa.observe(make_sample(101, 0), make_sample(0, 0), make_sample(0, 0));
    y = pa.observe(make_sample(0, 0), make_sample(0, 0), make_sample(0, 0));
    check("amplifier half sample rounds half up", y.i, 51);

    // a slow carrier delayed by 20.37 samples, against the exact value
    pa.half_sample = 0;
    pa.set_gain(1, 0, 0);
    pa.delay = 20;
    pa.fraction = 0.37;
    pa.clear();
    worst = 0.0;
    for (int n = 0; n < 120; n++) begin
      y = pa.observe(make_sample($rtoi($floor(tone(n, 0) + 0.5)), $rtoi($floor(tone(n, 1) + 0.5))), '0, '0);
      if (n < 60) continue;
      for (int part = 0; part < 2; part++) begin
        error = (part == 0 ? real'(y.i) : real'(y.q)) - tone(real'(n) - 20.37, part);
        if (error < 0.0) error = -error;
        if (error > worst) worst = error;
      end
    end
    // the rounding of input and output takes up to one LSB
    check_true("amplifier fractional delay of a carrier", worst <= 1.5, $sformatf("largest error %0.2f LSB", worst));
  endtask

  // commands ended at once while the clk_dp side sees rst_obs_n, and the
  // slots that UPDATE_CYCLES counts

  task automatic test_ended_commands();
    slot_out_t out;
    breakpoints_t bp;
    widths_t rw;
    logic [31:0] entry;
    stream = new();

    for (int k = 0; k < NODES; k++) begin
      bp[k] = 14'(512 * k);
      rw[k] = (k < 31) ? 16'd128 : 16'd0;
      out = config_write(16'(2 * k), 16'(bp[k]));
      out = config_write(16'(16'h0040 + 2 * k), rw[k]);
    end
    out = config_write(16'h0090, 16'h0000);

    stream.obs_reset();
    stream.obs_reset_hold(1);
    out = config_write(16'h0080, 16'h0001);
    out = config_read(16'h0082);
    check("CAPTURE ended at once", out.sts_data, 8'h20);
    out = config_write(16'h0080, 16'h0013);
    out = config_read(16'h0082);
    check("UPDATE beside a CAPTURE ended at once is refused", out.sts_data, 8'h30);
    out = config_write(16'h0080, 16'h0012);
    out = config_read(16'h0082);
    check("UPDATE ended at once", out.sts_data, 8'h20);
    out = config_write(16'h0080, 16'h0008);
    out = config_read(16'h0082);
    check("SWAP taken", out.sts_data, 8'h21);
    stream.obs_reset_hold(0);

    out = config_write(16'h0080, 16'h0001);
    for (int n = 0; n < CAPTURE_SLOTS; n++) out = sample_slot(1124 + 8 * n, 1000 - n, -500 + n);
    entry = reference_entry(1'b1, find_segment(14'd1124, bp, rw), make_sample(1000, -500));
    check("reference entry 0 after a CAPTURE ended at once", stream.reference_entry_at(0), entry);
    stream.capture_done();

    // UPDATE in slot n, STATUS first clear in slot n + 40
    out = config_write(16'h0080, 16'h0002);
    for (int n = 1; n < 40; n++) out = empty_slot();
    stream.update_done();
    check("update from the command swapped", stream.swapped, 1);
    out = config_read(16'h0098);
    check("UPDATE_CYCLES counts the UPDATE slot", out.sts_data, 40);
    check("UPDATE_CYCLES known", out.sts_known, 1);

    // AUTO: UPDATING one slot after CAPTURED, owned in between
    out = config_write(16'h0080, 16'h0015);
    for (int n = 0; n < CAPTURE_SLOTS; n++) out = sample_slot(1124 + 8 * n, 1000 - n, -500 + n);
    stream.capture_done();
    out = config_read(16'h0082);
    check("CAPTURED and not UPDATING in the slot of completion", out.sts_data & 8'h1e, 8'h08);
    out = config_write(16'h00c8, 16'h0002);
    out = config_read(16'h0082);
    check("TABLE_WRITE refused in that slot, UPDATING in the next", out.sts_data & 8'h1e, 8'h1c);
    for (int n = 0; n < 30; n++) out = empty_slot();
    stream.update_done();
    out = config_read(16'h0098);
    check("UPDATE_CYCLES after AUTO, one less than from CAPTURED", out.sts_data, 32);

    // an end placed only within a few slots leaves the count unknown
    out = config_write(16'h0080, 16'h0002);
    out = empty_slot();
    stream.update_done(0);
    out = config_read(16'h0098);
    check("UPDATE_CYCLES after an end placed within a range", out.sts_known, 0);
  endtask

  // solver, hand-computed pieces

  task automatic test_solver_steps();
    dse_solver_model solver;

    check("divide", divide(100, 7, 4), 14);
    check("divide saturates", divide(100, 3, 4), 15);
    check("divide by zero", divide(5, 0, 8), 0);

    solver = new();
    solver.params.lag_nominal = 6'd8;
    solver.lag = 8;
    solver.centre = 8;
    solver.capture_metric = '{100, 300, 300};
    solver.place_fraction();
    check("parabola position", solver.position, 8 * 16384 + 8192);
    check("half-sample tap 0", solver.tap[0], -1023);
    check("half-sample tap 1", solver.tap[1], 9216);
    check("half-sample tap 2", solver.tap[2], 9216);
    check("half-sample tap 3", solver.tap[3], -1024);
    check("first accumulated sample", solver.first_sample, 0);
    check("last accumulated sample", solver.last_sample, 501);

    // vertex far from the centre: at most three samples, inside the search
    solver.capture_metric = '{0, 600, 1000};
    solver.place_fraction();
    check("vertex 2.5 samples above the centre", solver.position, 8 * 16384 + 40960);
    solver.capture_metric = '{0, 501, 1000};
    solver.place_fraction();
    check("vertex limited to three samples", solver.position, 11 * 16384);
    solver.centre = 9;
    solver.place_fraction();
    check("vertex limited to the last lag searched", solver.position, 11 * 16384);
    solver.capture_metric = '{1000, 501, 0};
    solver.centre = 6;
    solver.place_fraction();
    check("vertex limited to the first lag searched", solver.position, 5 * 16384);
    solver.capture_metric = '{0, 400, 1000};
    solver.place_fraction();
    check("metric not concave: whole lag of the search", solver.position, 8 * 16384);

    // equal metrics at every lag: the lowest lag wins, and the metrics over
    // the whole capture are flat, so no parabola is fitted
    for (int a = 0; a < REF_WORDS; a++)
      solver.ref_memory[a] = {10'sd0, 10'sd100, 12'd0, 10'sd0, 10'sd100, 12'd0};
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < OBS_WORDS; a++)
        solver.obs_memory[m][a] = {16'sd0, 16'sd1600, 16'sd0, 16'sd1600};
    solver.params.ref_floor = 16'd16;
    solver.search_lag();
    check("tie: metric 0 equals metric 6", solver.metric[0], solver.metric[6]);
    check("tie: search metric", solver.metric[0], 20480000);
    check("tie: lowest index wins", solver.best_index, 0);
    solver.find_fraction();
    check("tie: centre one lag above the first", solver.centre, 6);
    check("tie: capture metric", solver.capture_metric[1], 18720000);
    check("tie: capture metrics equal", solver.capture_metric[0], solver.capture_metric[2]);
    check("tie: whole lag 5", solver.position, 5 * 16384);

    // correlations past 2^30 share one shift
    for (int a = 0; a < REF_WORDS; a++)
      solver.ref_memory[a] = {10'sd0, 10'sd511, 12'd0, 10'sd0, 10'sd511, 12'd0};
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < OBS_WORDS; a++)
        solver.obs_memory[m][a] = {16'sd0, 16'sd30000, 16'sd0, 16'sd30000};
    solver.search_lag();
    solver.best_index = 3;
    solver.measure_capture();
    check("capture shift", solver.capture_shift, 3);
    check("capture metric after the shift", solver.capture_metric[1], 7637789);

    solver.params.loading = 16'd256;
    solver.params.energy_floor = 16'd16;
    solver.params.count_min = 10'd4;
    solver.params.sweeps = 4'd8;
    solver.params.dep_shift = 4'd6;
    for (int j = 0; j < NODES; j++) begin
      solver.count[j] = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        solver.diagonal[j][b] = 0;
        solver.off_diagonal[j][b] = '0;
        solver.rhs[j][b] = '0;
        solver.gain[b][j] = '0;
      end
    end
    solver.count[5] = 10;
    solver.diagonal[5][0] = 1048576;
    solver.rhs[5][0] = wide(104858, 0);
    solver.gain[0][5].i = 16'sd14746;
    for (int j = 0; j < NODES; j++)
      solver.solve_node(j);
    solver.correct_gains();
    check("node 5 solved", solver.kept[5], 0);
    check("node 4 kept", solver.kept[4], 1);
    check("node 5 shift", solver.shift[5], 5);
    check("node 5 width", solver.width[5][0], 16);
    check("node 5 reciprocal", solver.reciprocal[5][0], 65027);
    check("node 5 correction", solver.correction[5][0].re, 1625);
    check("node 5 idle branch correction", solver.correction[5][1].re, 0);
    check("node 5 new gain", solver.new_gain[0][5].i, 16209);
    check("node 4 slope", solver.slope[0][4].i, 0);

    // equal peaking regressors: one dependent pair, one correction
    solver.count[7] = 10;
    solver.diagonal[7] = '{1048576, 262144, 262144};
    solver.off_diagonal[7][2] = wide(262144, 0);
    solver.rhs[7][1] = wide(26214, 0);
    solver.rhs[7][2] = wide(26214, 0);
    solver.gain[1][7].i = 16'sd8192;
    solver.gain[2][7].i = 16'sd8192;

    // three equal regressors: the node is solved as one branch
    solver.count[9] = 10;
    solver.diagonal[9] = '{1048576, 1048576, 1048576};
    for (int p = 0; p < BRANCHES; p++)
      solver.off_diagonal[9][p] = wide(1048576, 0);
    solver.rhs[9][0] = wide(104858, 0);
    for (int b = 0; b < BRANCHES; b++)
      solver.gain[b][9].i = 16'sd14746;
    for (int j = 0; j < NODES; j++)
      solver.solve_node(j);
    solver.correct_gains();
    check("node 7 pair (1, 2) dependent", solver.dependent[7][2], 1);
    check("node 7 pair (0, 1) independent", solver.dependent[7][0], 0);
    check("node 7 peak 2 tied to peak 1", solver.tie[7][2], 1);
    check("node 7 summed diagonal", solver.diagonal_norm[7][1], 32768);
    check("node 7 summed right-hand side", solver.rhs_norm[7][1].re, 1638);
    check("node 7 peak 1 correction", solver.correction[7][1].re, 811);
    check("node 7 peak 2 takes the same correction", solver.correction[7][2].re, 811);
    check("node 7 carrier correction", solver.correction[7][0].re, 0);
    check("node 7 peak 1 new gain", solver.new_gain[1][7].i, 8598);
    check("node 7 peak 2 new gain", solver.new_gain[2][7].i, 8598);
    check("node 9 peaks tied to the carrier", solver.tie[9][1] + solver.tie[9][2], 0);
    check("node 9 summed diagonal", solver.diagonal_norm[9][0], 294912);
    check("node 9 width", solver.width[9][0], 19);
    check("node 9 reciprocal", solver.reciprocal[9][0], 58203);
    check("node 9 common correction", solver.correction[9][0].re, 181);
    check("node 9 peak 2 correction", solver.correction[9][2].re, 181);
    check("node 9 new gains", solver.new_gain[2][9].i, 14909);
    check("node 5 unchanged by the ties", solver.new_gain[0][5].i, 16209);
  endtask

  // capture and update through the stream model

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  function automatic real random_unit();
    return real'(next_random() % 1000000) / 1000000.0;
  endfunction

  localparam int SIGNAL_LENGTH = 600;

  int signal_i [SIGNAL_LENGTH];
  int signal_q [SIGNAL_LENGTH];
  int signal_envelope [SIGNAL_LENGTH];

  function automatic int envelope_of(int i, int q);
    real magnitude;
    magnitude = 2.0 * $sqrt(real'(i) * real'(i) + real'(q) * real'(q));
    return (magnitude > 16383.0) ? 16383 : $rtoi(magnitude);
  endfunction

  // a sum of slow complex tones, so that the signal is well inside the band
  function automatic void make_signal(int unsigned seed, real peak, real bandwidth);
    real frequency [6];
    real amplitude [6];
    real phase [6];
    real value_i [SIGNAL_LENGTH];
    real value_q [SIGNAL_LENGTH];
    real largest;
    real magnitude;
    random_state = seed;
    for (int t = 0; t < 6; t++) begin
      frequency[t] = (random_unit() - 0.5) * bandwidth;
      amplitude[t] = 0.3 + random_unit();
      phase[t] = 2.0 * PI * random_unit();
    end
    largest = 0.0;
    for (int n = 0; n < SIGNAL_LENGTH; n++) begin
      value_i[n] = 0.0;
      value_q[n] = 0.0;
      for (int t = 0; t < 6; t++) begin
        value_i[n] += amplitude[t] * $cos(2.0 * PI * frequency[t] * n + phase[t]);
        value_q[n] += amplitude[t] * $sin(2.0 * PI * frequency[t] * n + phase[t]);
      end
      magnitude = $sqrt(value_i[n] * value_i[n] + value_q[n] * value_q[n]);
      if (magnitude > largest) largest = magnitude;
    end
    for (int n = 0; n < SIGNAL_LENGTH; n++) begin
      signal_i[n] = $rtoi(value_i[n] * peak / largest);
      signal_q[n] = $rtoi(value_q[n] * peak / largest);
      signal_envelope[n] = envelope_of(signal_i[n], signal_q[n]);
    end
  endfunction

  function automatic void make_ramp();
    for (int n = 0; n < SIGNAL_LENGTH; n++) begin
      signal_i[n] = (n < 512) ? 16 * n : 0;
      signal_q[n] = 0;
      signal_envelope[n] = envelope_of(signal_i[n], 0);
    end
  endfunction

  // even breakpoints, both banks of every table flat, bank 0 active.
  function automatic void set_up_stream(int car_gain, int pk1_gain, int pk2_gain);
    table_word_t word;
    stream = new();
    for (int k = 0; k < NODES; k++) begin
      stream.bp[k] = 14'(512 * k);
      stream.rw[k] = (k < 31) ? 16'd128 : 16'd0;
    end
    for (int bank = 0; bank < 2; bank++)
      for (int k = 0; k < NODES; k++) begin
        stream.preload_table(0, 1'(bank), k, make_word(car_gain, 0, 0, 0));
        stream.preload_table(1, 1'(bank), k, make_word(pk1_gain, 0, 0, 0));
        stream.preload_table(2, 1'(bank), k, make_word(pk2_gain, 0, 0, 0));
      end
  endfunction

  // capture the signal with AUTO set, observe the drives through the
  // amplifier stand-in and run the update.
  function automatic void capture_and_update(dse_pa_model pa);
    slot_out_t out;
    complex16_t y;
    out = config_write(16'h0080, 16'h0005);
    pa.clear();
    for (int s = 0; s <= CAPTURE_SLOTS; s++) begin
      out = stream.step(s < CAPTURE_SLOTS, 1'b0,
                        {14'(signal_envelope[s]), 14'(signal_q[s]), 14'(signal_i[s])});
      if (s > 0) begin
        y = pa.observe(out.car, out.pk1, out.pk2);
        stream.load_observation_sample(s - 1, y);
      end
    end
    stream.capture_done();
    check("CAPTURED and no update in the slot of completion: STATUS", stream.status_word(), 16'h0008);
    out = empty_slot();
    check("AUTO starts the update one slot later: STATUS", stream.status_word(), 16'h000c);
    out = config_read(16'h1100);
    check("shadow word read while updating is not defined", out.sts_known, 0);
    stream.update_done();
  endfunction

  function automatic int distance(longint a, longint b);
    return int'((a > b) ? a - b : b - a);
  endfunction

  task automatic test_case_4_rising_reference();
    dse_pa_model pa;
    dse_solver_model solver;
    make_ramp();
    set_up_stream(16384, 0, 0);
    pa = new();
    pa.delay = 8;
    capture_and_update(pa);
    solver = stream.last_update;
    check("case 4: best lag index (nominal 8)", solver.best_index, 3);
    check("case 4: lag", solver.lag, 8);
    check_true("case 4: raw correlation would pick +3",
               magnitude2(solver.correlation[6]) > magnitude2(solver.correlation[3]), "largest at index 6");
  endtask

  // SR-6: equal filters and equal peaking gains, with an amplifier that
  // treats both peaks alike. Both peaks take one correction and stay equal.
  task automatic test_sr_6_equal_peaks();
    dse_pa_model pa;
    dse_solver_model solver;
    int solved;
    int tied;
    int peaks_moved;
    bit carrier_moved;
    bit equal;
    make_signal(6, 7000.0, 0.12);
    set_up_stream(14746, 4096, 4096);
    for (int j = 0; j < 4; j++) begin
      stream.pk1_coef[j] = (j == 0 || j == 3) ? -16'sd1024 : 16'sd9216;
      stream.pk2_coef[j] = stream.pk1_coef[j];
    end
    pa = new();
    pa.delay = 8;
    capture_and_update(pa);
    solver = stream.last_update;
    solved = 0;
    tied = 0;
    peaks_moved = 0;
    carrier_moved = 0;
    equal = 1;
    for (int j = 0; j < NODES; j++) begin
      if (stream.table_word(1, 1'b1, j).gain_i != stream.table_word(2, 1'b1, j).gain_i
          || stream.table_word(1, 1'b1, j).gain_q != stream.table_word(2, 1'b1, j).gain_q) equal = 0;
      if (solver.kept[j]) continue;
      solved++;
      if (solver.dependent[j][2] && solver.tie[j][2] == solver.tie[j][1] && solver.held[j][2]) tied++;
      if (solver.correction[j][1] != 0) peaks_moved++;
      if (solver.correction[j][0] != 0) carrier_moved = 1;
    end
    check_true("SR-6: nodes solved", solved >= 20, $sformatf("%0d nodes", solved));
    check("SR-6: peak 2 tied to peak 1's branch at every solved node", tied, solved);
    check_true("SR-6: peaks corrected", peaks_moved >= solved / 2, $sformatf("at %0d nodes", peaks_moved));
    check_true("SR-6: carrier still corrected", carrier_moved, "carrier solved");
    check_true("SR-6: peak gains equal at every node", equal, "bank 1 of both peaking tables");
  endtask

  // white samples: uniform phase, uniform over the disc of radius 6000,
  // envelope equal to the magnitude
  function automatic void make_white(int unsigned seed);
    real radius;
    real angle;
    random_state = seed;
    for (int n = 0; n < SIGNAL_LENGTH; n++) begin
      radius = 6000.0 * $sqrt(random_unit());
      angle = 2.0 * PI * random_unit();
      signal_i[n] = $rtoi($floor(radius * $cos(angle) + 0.5));
      signal_q[n] = $rtoi($floor(radius * $sin(angle) + 0.5));
      signal_envelope[n] = $rtoi($floor($sqrt(real'(signal_i[n]) ** 2 + real'(signal_q[n]) ** 2) + 0.5));
    end
  endfunction

  // one carrier, x[n] = a(n) exp(j(2 pi 0.1333 n + p)), a(n) = 3750 + 2250 sin(2 pi (n + start) / 1024)
  function automatic void make_carrier(int start, real phase);
    real magnitude;
    for (int n = 0; n < SIGNAL_LENGTH; n++) begin
      magnitude = 3750.0 + 2250.0 * $sin(2.0 * PI * real'(n + start) / 1024.0);
      signal_i[n] = $rtoi($floor(magnitude * $cos(2.0 * PI * 0.1333 * real'(n) + phase) + 0.5));
      signal_q[n] = $rtoi($floor(magnitude * $sin(2.0 * PI * 0.1333 * real'(n) + phase) + 0.5));
      signal_envelope[n] = $rtoi($floor(magnitude + 0.5));
    end
  endfunction

  // Capture with AUTO and update, and give the error of the drives during
  // the capture: the power of x minus the amplifier output, with no delay,
  // over the power of x (TARGET is 1.0). The first LEAD samples of the
  // signal come before the capture, so that its observation does not start
  // from silence.
  localparam int LEAD = 40;

  function automatic real capture_and_measure(dse_pa_model pa);
    slot_out_t out;
    complex16_t y;
    real drive_i [3];
    real drive_q [3];
    real output_i;
    real output_q;
    real error;
    real power;
    pa.clear();
    for (int s = 0; s < LEAD; s++) begin
      out = stream.step(1'b1, 1'b0, {14'(signal_envelope[s]), 14'(signal_q[s]), 14'(signal_i[s])});
      if (s > 0) y = pa.observe(out.car, out.pk1, out.pk2);
    end
    out = config_write(16'h0080, 16'h0015);
    y = pa.observe(out.car, out.pk1, out.pk2);
    error = 0.0;
    power = 0.0;
    for (int s = 0; s <= CAPTURE_SLOTS; s++) begin
      out = stream.step(s < CAPTURE_SLOTS, 1'b0,
                        {14'(signal_envelope[LEAD + s]), 14'(signal_q[LEAD + s]), 14'(signal_i[LEAD + s])});
      y = pa.observe(out.car, out.pk1, out.pk2);
      if (s == 0) continue;
      stream.load_observation_sample(s - 1, y);
      drive_i = '{real'(out.car.i), real'(out.pk1.i), real'(out.pk2.i)};
      drive_q = '{real'(out.car.q), real'(out.pk1.q), real'(out.pk2.q)};
      pa.respond(drive_i, drive_q, output_i, output_q);
      error += (real'(signal_i[LEAD + s - 1]) - output_i) ** 2 + (real'(signal_q[LEAD + s - 1]) - output_q) ** 2;
      power += real'(signal_i[LEAD + s - 1]) ** 2 + real'(signal_q[LEAD + s - 1]) ** 2;
    end
    stream.capture_done();
    stream.update_done();
    return error / power;
  endfunction

  // With aligned filters every pair of a node is dependent, and the whole
  // node is solved as one branch.
  task automatic test_aligned_filters();
    dse_pa_model pa;
    real error [5];
    int joined;
    int solved;
    set_up_stream(16384, 5000, 5000);
    stream.count_min = 10'd20;
    pa = new();
    pa.set_gain(0, 12000, 1500);
    pa.set_gain(1, 10000, -1500);
    pa.set_gain(2, 9000, 2500);
    pa.delay = 8;
    joined = 0;
    solved = 0;
    for (int round = 0; round < 5; round++) begin
      make_white(20 + round);
      error[round] = capture_and_measure(pa);
      if (round == 0)
        for (int j = 0; j < NODES; j++) begin
          if (stream.last_update.kept[j]) continue;
          solved++;
          if (stream.last_update.tie[j][1] == 0 && stream.last_update.tie[j][2] == 0) joined++;
        end
    end
    check_true("aligned filters: start error", error[0] > 0.018 && error[0] < 0.021, $sformatf("%0.4f", error[0]));
    check("aligned filters: whole node solved as one branch at every solved node", joined, solved);
    check_true("aligned filters: error after four updates", error[4] < error[0] / 10.0,
               $sformatf("%0.4f, %0.4f, %0.4f, %0.4f", error[1], error[2], error[3], error[4]));
  endtask

  // fractions of a sample over the whole capture, tables already right
  task automatic test_fraction();
    dse_pa_model pa;
    dse_solver_model solver;
    real offset;
    real worst_offset;
    int worst;
    pa = new();
    pa.delay = 20;
    worst_offset = 0.0;
    worst = 0;
    for (int round = 0; round < 5; round++) begin
      set_up_stream(16384, 0, 0);
      stream.lag_nominal = 6'd20;
      pa.fraction = 0.1 + 0.2 * real'(round);
      make_signal(30 + round, 7000.0, 0.12);
      void'(capture_and_measure(pa));
      solver = stream.last_update;
      offset = real'(solver.position) / 16384.0 - 20.0 - pa.fraction;
      if (offset < 0.0) offset = -offset;
      if (offset > worst_offset) worst_offset = offset;
      for (int j = 0; j < NODES; j++)
        for (int part = 0; part < 2; part++)
          if (!solver.kept[j] && distance(part ? solver.correction[j][0].im : solver.correction[j][0].re, 0) > worst)
            worst = distance(part ? solver.correction[j][0].im : solver.correction[j][0].re, 0);
    end
    check_true("fraction of the delay found over the whole capture", worst_offset < 0.05,
               $sformatf("off by up to %0.3f samples", worst_offset));
    check_true("fraction: corrections near zero", worst <= 328, $sformatf("worst correction %0d/16384", worst));
  endtask

  task automatic test_dr_11_flat_gain();
    dse_pa_model pa;
    dse_solver_model solver;
    int worst;
    int worst_upper;
    int error;
    int solved;
    int unsolved_with_samples;
    make_signal(11, 7800.0, 0.12);
    set_up_stream(14746, 0, 0);
    pa = new();
    pa.delay = 8;
    capture_and_update(pa);
    solver = stream.last_update;
    worst = 0;
    worst_upper = 0;
    solved = 0;
    unsolved_with_samples = 0;
    for (int j = 0; j < NODES; j++) begin
      if (solver.kept[j]) begin
        if (solver.count[j] >= 4) unsolved_with_samples++;
        continue;
      end
      solved++;
      error = distance(solver.new_gain[0][j].i, 16384);
      if (distance(solver.new_gain[0][j].q, 0) > error) error = distance(solver.new_gain[0][j].q, 0);
      if (error > worst) worst = error;
      if (j >= 4 && error > worst_upper) worst_upper = error;
    end
    check_true("DR-11: nodes with samples", solved >= 24 && unsolved_with_samples == 0,
               $sformatf("%0d solved, %0d with samples left", solved, unsolved_with_samples));
    // the low nodes see samples of a few 10-bit LSBs, so they get the wider
    // tolerance. A weight applied twice would overshoot the correction by half.
    check_true("DR-11: flat gain 0.9 corrected to 1.0 at every solved node", worst <= 655,
               $sformatf("worst error %0d/16384", worst));
    check_true("DR-11: nodes 4 and up within 1.5%", worst_upper <= 246,
               $sformatf("worst error %0d/16384", worst_upper));
    check("DR-11: swapped", stream.bank, 1);
  endtask

  task automatic test_dr_4_end_nodes();
    dse_pa_model pa;
    dse_solver_model solver;
    int other;

    make_signal(4, 6000.0, 0.12);
    for (int n = 0; n < SIGNAL_LENGTH; n++)
      signal_envelope[n] = 16383;
    set_up_stream(14746, 0, 0);
    pa = new();
    pa.delay = 8;
    capture_and_update(pa);
    solver = stream.last_update;
    other = 0;
    for (int j = 0; j < NODES - 1; j++)
      other += int'(solver.count[j]);
    check("DR-4: full scale, node 31 count", solver.count[31], solver.last_sample - solver.first_sample + 1);
    check("DR-4: full scale, other nodes' count", other, 0);
    check("DR-4: full scale, node 0 gain unchanged", stream.table_word(0, 1'b1, 0).gain_i, 14746);
    check_true("DR-4: full scale, node 31 corrected", stream.table_word(0, 1'b1, 31).gain_i > 16000, "toward 16384");
    check("DR-4: slope 31 is zero", stream.table_word(0, 1'b1, 31).slope_i, 0);

    make_signal(5, 6000.0, 0.12);
    for (int n = 0; n < SIGNAL_LENGTH; n++)
      signal_envelope[n] = 100;
    set_up_stream(14746, 0, 0);
    stream.bp[0] = 14'd200;
    capture_and_update(pa);
    solver = stream.last_update;
    other = 0;
    for (int j = 1; j < NODES; j++)
      other += int'(solver.count[j]);
    check("DR-4: below range, node 0 count", solver.count[0], solver.last_sample - solver.first_sample + 1);
    check("DR-4: below range, other nodes' count", other, 0);
    check("DR-4: below range, node 31 gain unchanged", stream.table_word(0, 1'b1, 31).gain_i, 14746);
    check("DR-4: below range, node 1 gain unchanged", stream.table_word(0, 1'b1, 1).gain_i, 14746);
  endtask

  task automatic test_dr_7_zero_capture();
    dse_pa_model pa;
    bit unchanged;
    for (int n = 0; n < SIGNAL_LENGTH; n++) begin
      signal_i[n] = 0;
      signal_q[n] = 0;
      signal_envelope[n] = 0;
    end
    set_up_stream(14746, 4096, 2048);
    pa = new();
    capture_and_update(pa);
    check("DR-7: zero reference energy", stream.last_update.ref_energy, 0);
    check("DR-7: update skipped", stream.last_update.skipped, 1);
    check("DR-7: no swap", stream.bank, 0);
    check("DR-7: STATUS SKIPPED, CAPTURED, no SWAPPED", stream.status_word(), 16'h0048);
    unchanged = 1;
    for (int b = 0; b < 3; b++)
      for (int a = 0; a < 64; a++)
        if (stream.tables[b][a][31:0] != {16'd0, 16'(b == 0 ? 14746 : b == 1 ? 4096 : 2048)}) unchanged = 0;
    check_true("DR-7: no gain changed", unchanged, "both banks of all three tables");
  endtask

  task automatic test_case_3_half_sample();
    dse_pa_model pa;
    dse_solver_model solver;
    int worst;
    int solved;
    make_signal(3, 7000.0, 0.12);
    set_up_stream(16384, 0, 0);
    pa = new();
    pa.delay = 8;
    pa.half_sample = 1;
    capture_and_update(pa);
    solver = stream.last_update;
    check_true("case 3: position near 8.5 samples", distance(solver.position, 8 * 16384 + 8192) <= 819,
               $sformatf("position %0d/16384, fraction %0d", solver.position, solver.fraction));
    worst = 0;
    solved = 0;
    for (int j = 0; j < NODES; j++) begin
      if (solver.kept[j]) continue;
      solved++;
      if (distance(solver.correction[j][0].re, 0) > worst) worst = distance(solver.correction[j][0].re, 0);
      if (distance(solver.correction[j][0].im, 0) > worst) worst = distance(solver.correction[j][0].im, 0);
    end
    // a whole-sample lag alone would leave far larger corrections.
    check_true("case 3: corrections near zero", solved >= 20 && worst <= 328,
               $sformatf("%0d nodes, worst correction %0d/16384", solved, worst));
  endtask

  initial begin
    test_live_path();
    test_stream();
    test_pa();
    test_solver_steps();
    test_case_4_rising_reference();
    test_sr_6_equal_peaks();
    test_dr_11_flat_gain();
    test_dr_4_end_nodes();
    test_dr_7_zero_capture();
    test_case_3_half_sample();
    test_aligned_filters();
    test_fraction();
    test_ended_commands();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
  end

endmodule
