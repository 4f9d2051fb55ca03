package dse_model_pkg;

  localparam int NODES = 32;
  localparam int CAPTURE_SLOTS = 512;
  localparam int REF_WORDS = 256;
  localparam int OBS_WORDS = 128;

  typedef logic [NODES-1:0][13:0] breakpoints_t;
  typedef logic [NODES-1:0][15:0] widths_t;
  typedef logic [3:0][15:0] coefficients_t;

  // {Q, I}, as on the sample and drive streams
  typedef struct packed {
    logic signed [13:0] q;
    logic signed [13:0] i;
  } sample_t;

  typedef struct packed {
    logic signed [15:0] q;
    logic signed [15:0] i;
  } complex16_t;

  typedef struct packed {
    logic signed [15:0] slope_q;
    logic signed [15:0] slope_i;
    logic signed [15:0] gain_q;
    logic signed [15:0] gain_i;
  } table_word_t;

  // solver parameters, latched when an update starts
  typedef struct packed {
    logic [5:0] lag_nominal;
    logic [3:0] sweeps;
    logic [15:0] loading;
    logic [15:0] energy_floor;
    logic [9:0] count_min;
    logic [15:0] ref_floor;
    logic [15:0] target_i;
    logic [15:0] target_q;
    logic [3:0] dep_shift;
    widths_t rw;
    coefficients_t pk1_coef;
    coefficients_t pk2_coef;
  } solver_params_t;

  typedef struct packed {
    logic [4:0] k;
    logic [13:0] offset;
    logic [15:0] t;
    logic below;
  } segment_t;

  // saturation and rounding

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed14(logic [13:0] value);
    return longint'($signed(value));
  endfunction

  // segment finder

  function automatic segment_t find_segment(logic [13:0] envelope, breakpoints_t bp, widths_t rw);
    segment_t seg;
    longint fraction;
    seg = '0;
    for (int j = 0; j < NODES; j++)
      if (envelope >= bp[j]) seg.k = 5'(j);
    seg.below = envelope < bp[0];
    if (seg.below) begin
      seg.k = '0;
      seg.offset = '0;
    end else begin
      seg.offset = envelope - bp[seg.k];
    end
    if (seg.below || seg.k == 5'd31) begin
      seg.t = '0;
    end else begin
      fraction = longint'(seg.offset) * longint'(rw[seg.k]);
      seg.t = (fraction > 65535) ? 16'hffff : 16'(fraction);
    end
    return seg;
  endfunction

  // branch product

  function automatic complex16_t interpolate(table_word_t word, logic [13:0] offset);
    complex16_t gain;
    gain.i = 16'(saturate(signed16(word.gain_i) + ((signed16(word.slope_i) * longint'(offset)) >>> 8), 16));
    gain.q = 16'(saturate(signed16(word.gain_q) + ((signed16(word.slope_q) * longint'(offset)) >>> 8), 16));
    return gain;
  endfunction

  function automatic sample_t apply_gain(complex16_t gain, sample_t x);
    longint product_i;
    longint product_q;
    sample_t d;
    product_i = signed16(gain.i) * signed14(x.i) - signed16(gain.q) * signed14(x.q);
    product_q = signed16(gain.i) * signed14(x.q) + signed16(gain.q) * signed14(x.i);
    d.i = 14'(saturate(round_shift(product_i, 14), 14));
    d.q = 14'(saturate(round_shift(product_q, 14), 14));
    return d;
  endfunction

  function automatic sample_t branch_product(table_word_t word, logic [13:0] offset, sample_t x);
    return apply_gain(interpolate(word, offset), x);
  endfunction

  // peaking filter, c1 aligned with the carrier

  function automatic sample_t peak_filter(sample_t next, sample_t current, sample_t previous,
                                          sample_t previous2, coefficients_t c);
    longint sum_i;
    longint sum_q;
    sample_t drive;
    sum_i = signed16(c[0]) * signed14(next.i) + signed16(c[1]) * signed14(current.i)
          + signed16(c[2]) * signed14(previous.i) + signed16(c[3]) * signed14(previous2.i);
    sum_q = signed16(c[0]) * signed14(next.q) + signed16(c[1]) * signed14(current.q)
          + signed16(c[2]) * signed14(previous.q) + signed16(c[3]) * signed14(previous2.q);
    drive.i = 14'(saturate(round_shift(sum_i, 14), 14));
    drive.q = 14'(saturate(round_shift(sum_q, 14), 14));
    return drive;
  endfunction

  // capture formats

  function automatic logic [9:0] round10(logic [13:0] value);
    return 10'(saturate(round_shift(signed14(value), 4), 10));
  endfunction

  function automatic logic [31:0] reference_entry(logic has_sample, segment_t seg, sample_t x);
    if (!has_sample) return '0;
    return {round10(x.q), round10(x.i), seg.t[15:9], seg.k};
  endfunction

  function automatic logic [63:0] observation_word(complex16_t even, complex16_t odd);
    return {odd.q, odd.i, even.q, even.i};
  endfunction

  function automatic complex16_t observation_sample(logic [63:0] word, bit odd);
    return odd ? word[63:32] : word[31:0];
  endfunction

  function automatic int entry_node(logic [31:0] entry);
    return int'(entry[4:0]);
  endfunction

  function automatic int entry_t7(logic [31:0] entry);
    return int'(entry[11:5]);
  endfunction

  function automatic longint entry_i(logic [31:0] entry);
    return longint'($signed(entry[21:12]));
  endfunction

  function automatic longint entry_q(logic [31:0] entry);
    return longint'($signed(entry[31:22]));
  endfunction

endpackage
