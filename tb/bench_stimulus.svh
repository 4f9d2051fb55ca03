  function automatic void make_breakpoints();
    int width;
    setup_bp[0] = 14'd256;
    for (int k = 1; k < 32; k++) begin
      width = (k <= 12) ? 576 : (k <= 24) ? 512 : 384;
      setup_bp[k] = setup_bp[k - 1] + 14'(width);
    end
    for (int k = 0; k < 31; k++)
      setup_rw[k] = 16'((65536 + (setup_bp[k + 1] - setup_bp[k]) / 2) / (setup_bp[k + 1] - setup_bp[k]));
    setup_rw[31] = '0;
  endfunction

  function automatic void queue_breakpoints();
    for (int k = 0; k < 32; k++) begin
      queue_write(BP_BASE + 16'(2 * k), 16'(setup_bp[k]));
      queue_write(RW_BASE + 16'(2 * k), setup_rw[k]);
    end
  endfunction

  function automatic void queue_coefficients(int branch, int c0, int c1, int c2, int c3);
    logic [15:0] base;
    base = (branch == 1) ? PK1_BASE : PK2_BASE;
    queue_write(base + 16'd0, 16'(c0));
    queue_write(base + 16'd2, 16'(c1));
    queue_write(base + 16'd4, 16'(c2));
    queue_write(base + 16'd6, 16'(c3));
  endfunction

  function automatic logic [15:0] q14(real value);
    real rounded;
    rounded = $floor(value * 16384.0 + 0.5);
    if (rounded > 32767.0) rounded = 32767.0;
    if (rounded < -32768.0) rounded = -32768.0;
    return 16'($rtoi(rounded));
  endfunction

  // A Doherty split: the carrier works over the whole range, peak 1 opens
  // above node 13 and peak 2 above node 21. Variants shift gain and phase.
  function automatic void make_image(int variant, output image_t image);
    real magnitude;
    real phase;
    real scale;
    logic signed [15:0] gain_i [3][32];
    logic signed [15:0] gain_q [3][32];
    logic signed [15:0] slope_i;
    logic signed [15:0] slope_q;
    scale = 1.0 + 0.04 * real'(variant);
    for (int n = 0; n < 32; n++) begin
      for (int b = 0; b < 3; b++) begin
        case (b)
          0: magnitude = 0.82 - 0.12 * (real'(n) / 31.0) * (real'(n) / 31.0);
          1: magnitude = (n < 14) ? 0.0 : 0.55 * real'(n - 13) / 18.0;
          default: magnitude = (n < 22) ? 0.0 : 0.45 * real'(n - 21) / 10.0;
        endcase
        phase = 0.02 * real'(b + 1) * real'(n) / 31.0 + 0.05 * real'(variant);
        gain_i[b][n] = q14(scale * magnitude * $cos(phase));
        gain_q[b][n] = q14(scale * magnitude * $sin(phase));
      end
    end
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 32; n++) begin
        if (n == 31) begin
          slope_i = '0;
          slope_q = '0;
        end else begin
          slope_i = 16'(((int'(gain_i[b][n + 1]) - int'(gain_i[b][n])) * int'(setup_rw[n])) >>> 8);
          slope_q = 16'(((int'(gain_q[b][n + 1]) - int'(gain_q[b][n])) * int'(setup_rw[n])) >>> 8);
        end
        image[b][n] = {slope_q, slope_i, gain_q[b][n], gain_i[b][n]};
      end
  endfunction

  function automatic logic [13:0] clip14(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 8191.0) rounded = 8191.0;
    if (rounded < -8192.0) rounded = -8192.0;
    return 14'($rtoi(rounded));
  endfunction

  function automatic void start_tones(real amplitude, real bandwidth = 0.2);
    tone_amplitude = amplitude;
    tone_bandwidth = bandwidth;
    for (int n = 0; n < 7; n++) begin
      tone_frequency[n] = bandwidth * (real'($urandom_range(2000)) - 1000.0) / 1000.0;
      tone_phase[n] = real'($urandom_range(6283)) / 1000.0;
    end
  endfunction

  function automatic void queue_tone_sample();
    real re;
    real im;
    real amplitude;
    real magnitude;
    real envelope;
    int kind;
    re = 0.0;
    im = 0.0;
    for (int n = 0; n < 7; n++) begin
      re += $cos(6.283185307 * tone_frequency[n] * real'(tone_time) + tone_phase[n]);
      im += $sin(6.283185307 * tone_frequency[n] * real'(tone_time) + tone_phase[n]);
    end
    amplitude = tone_amplitude;
    if (stream_shape == SHAPE_RAMP) amplitude = tone_amplitude * (0.1 + 1.8 * real'(tone_time % 512) / 512.0);
    re = re * amplitude / 2.6458;
    im = im * amplitude / 2.6458;
    magnitude = $sqrt(re * re + im * im);

    // end segments: full scale and below breakpoint 0
    kind = 0;
    if (stream_shape == SHAPE_ENDS) kind = (tone_time % 2 == 0) ? 1 : 2;
    if (stream_shape == SHAPE_MIXED && tone_time % 8 == 3) kind = 1;
    if (stream_shape == SHAPE_MIXED && tone_time % 8 == 6) kind = 2;
    if (kind == 1) begin
      re = re * 8000.0 / (magnitude + 1.0);
      im = im * 8000.0 / (magnitude + 1.0);
      envelope = 16383.0;
    end else if (kind == 2) begin
      re = re * 100.0 / (magnitude + 1.0);
      im = im * 100.0 / (magnitude + 1.0);
      envelope = real'($urandom_range(255));
    end else if (stream_shape == SHAPE_LEVELS) begin
      // 512 envelope levels spread evenly over the range, a new one each sample
      envelope = 16300.0 * (real'((tone_time * 29) % 512) + 0.5) / 512.0;
      re = re * envelope / 2.0 / (magnitude + 1.0);
      im = im * envelope / 2.0 / (magnitude + 1.0);
      envelope = $floor(envelope + 0.5);
    end else begin
      envelope = $floor(2.0 * magnitude + 0.5);
      if (envelope > 16383.0) envelope = 16383.0;
    end

    // keep all but a few samples out of the segments next to a node
    if (stream_shape == SHAPE_STARVE && envelope >= real'(starve_low) && envelope < real'(starve_high)) begin
      if (starve_allow > 0) starve_allow--;
      else begin
        re = re * real'(starve_high + 40) / (envelope + 1.0);
        im = im * real'(starve_high + 40) / (envelope + 1.0);
        envelope = real'(starve_high + 40) + (envelope - real'(starve_low)) / 8.0;
      end
    end

    queue_sample(14'($rtoi(envelope)), clip14(im), clip14(re));
    tone_time++;
  endfunction

  function automatic void queue_tones(int count);
    for (int n = 0; n < count; n++) queue_tone_sample();
  endfunction
