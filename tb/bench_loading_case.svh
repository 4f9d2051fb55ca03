  // One branch leads each third of the nodes at 16384: the carrier up to
  // node 10, peak 1 from 11 to 20 and peak 2 from 21. The other two step
  // down from about 1450 by 2^-0.39 a node, and where a branch steps down
  // for the second time it starts half a step lower.
  function automatic void stepped_image(output image_t image);
    int region;
    real step;
    logic signed [15:0] gain [3][32];
    logic signed [15:0] slope;
    for (int n = 0; n < 32; n++) begin
      region = (n <= 10) ? 0 : (n <= 20) ? 1 : 2;
      for (int b = 0; b < 3; b++) begin
        step = real'(n - ((region == 0) ? 1 : (region == 1) ? 11 : 21));
        if (step < 0.0) step = 0.0;
        if (step > 9.0) step = 9.0;
        if (region > ((b == 0) ? 1 : 0)) step += 0.5;
        gain[b][n] = (b == region) ? 16'sd16384 : 16'($rtoi($floor(1450.0 * (2.0 ** (-0.39 * step)) + 0.5)));
      end
    end
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 32; n++) begin
        slope = (n == 31) ? 16'sd0 : 16'(((int'(gain[b][n + 1]) - int'(gain[b][n])) * int'(setup_rw[n])) >>> 8);
        image[b][n] = {16'd0, slope, 16'd0, gain[b][n]};
      end
  endfunction

  // LOADING 0 loads every diagonal by 1, so the two weak branches of a node
  // have loaded diagonals of a few units up to a few hundred, and every
  // branch must reach each width from 3 to 8 bits at a solved node where it
  // is not tied. The filters are symmetric, so every branch has the same
  // delay, and TARGET 0 asks each branch for a correction near minus its
  // amplifier gain, which keeps the weak branches' corrections away from
  // saturation, where a wrong reciprocal would not show.
  task automatic run_loading_case();
    image_t image;
    image_t after;
    int trigger;
    int done;
    bit reached [3][22];

    // Reseed, because the widths reached depend on the draws and must not
    // change with the cases that run before this one.
    void'($urandom(run_seed));
    case_setup(16384, 0);
    stepped_image(image);
    image_a = image;
    image_b = image;
    queue_table_image(image);
    queue_write(ADDR_CTRL, SWAP);
    queue_table_image(image);
    queue_coefficients(1, 8000, 16384, 8000, 0);
    queue_coefficients(2, -7000, 16384, -7000, 0);
    queue_write(ADDR_LOADING, 16'd0);
    queue_write(ADDR_TARGET_I, 16'd0);
    obs_delay = 1;
    queue_write(ADDR_OBS_DELAY, 16'(obs_delay));
    drain();
    amplifier.set_gain(0, 16000, 500);
    amplifier.set_gain(1, 15000, -800);
    amplifier.set_gain(2, 17000, 300);
    amplifier.delay = 12;
    case_stream = CASE_SAWTOOTH;
    extend_watchdog(30000.0);
    case_capture(200, 0.0, trigger, done);
    case_update(done, 0, after);

    for (int b = 0; b < 3; b++)
      for (int z = 0; z < 22; z++) reached[b][z] = 1'b0;
    for (int n = 0; n < 32; n++)
      for (int b = 0; b < 3; b++)
        if (!model.last_update.kept[n] && !model.last_update.held[n][b])
          reached[b][model.last_update.width[n][b]] = 1'b1;
    for (int b = 0; b < 3; b++)
      for (int z = 3; z <= 8; z++)
        if (!reached[b][z])
          fail($sformatf("loading case: no solved node of branch %0d has a loaded diagonal of %0d bits", b, z));
  endtask
