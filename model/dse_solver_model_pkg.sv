package dse_solver_model_pkg;

  import dse_model_pkg::*;

  localparam int LAGS = 7;
  localparam int LAG_ENTRIES = 128;
  localparam int BRANCHES = 3;

  typedef struct packed {
    longint re;
    longint im;
  } wide_t;

  function automatic wide_t wide(longint re, longint im);
    wide_t v;
    v.re = re;
    v.im = im;
    return v;
  endfunction

  function automatic wide_t add(wide_t a, wide_t b);
    return wide(a.re + b.re, a.im + b.im);
  endfunction

  function automatic wide_t multiply(wide_t a, wide_t b);
    return wide(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
  endfunction

  function automatic wide_t conjugate(wide_t a);
    return wide(a.re, -a.im);
  endfunction

  function automatic wide_t scale(wide_t a, longint factor);
    return wide(a.re * factor, a.im * factor);
  endfunction

  function automatic wide_t shift_down(wide_t a, int bits);
    return wide(a.re >>> bits, a.im >>> bits);
  endfunction

  function automatic wide_t round_down(wide_t a, int bits);
    return wide(round_shift(a.re, bits), round_shift(a.im, bits));
  endfunction

  function automatic wide_t clamp(wide_t a, int bits);
    return wide(saturate(a.re, bits), saturate(a.im, bits));
  endfunction

  function automatic longint magnitude2(wide_t a);
    return a.re * a.re + a.im * a.im;
  endfunction

  function automatic wide_t from16(complex16_t v);
    return wide(signed16(v.i), signed16(v.q));
  endfunction

  function automatic complex16_t to16(wide_t v);
    complex16_t r;
    r.i = 16'(v.re);
    r.q = 16'(v.im);
    return r;
  endfunction

  // the divider: min(floor(n / d), 2^w - 1), zero for d = 0
  function automatic longint unsigned divide(longint unsigned numerator, longint unsigned denominator, int width);
    longint unsigned quotient;
    longint unsigned limit;
    if (denominator == 0) return 0;
    quotient = numerator / denominator;
    limit = (longint'(1) << width) - 1;
    return (quotient > limit) ? limit : quotient;
  endfunction

  function automatic int bit_count(longint unsigned value);
    int bits;
    bits = 0;
    while (value != 0) begin
      bits++;
      value = value >> 1;
    end
    return bits;
  endfunction

  class dse_solver_model;

    // inputs
    logic [63:0] ref_memory [REF_WORDS];
    logic [63:0] obs_memory [2][OBS_WORDS];
    solver_params_t params;
    complex16_t gain [BRANCHES][NODES];

    // lag search
    wide_t correlation [LAGS];
    longint obs_energy [LAGS];
    longint ref_energy;
    longint unsigned metric [LAGS];
    bit skipped;
    int best_index;
    int lag;
    int centre;
    wide_t capture_correlation [3];
    longint capture_energy [3];
    int capture_shift;
    longint unsigned capture_metric [3];
    longint curvature;
    longint position;
    int whole;
    int fraction;
    longint tap [4];
    int first_sample;
    int last_sample;

    // per sample
    wide_t x [CAPTURE_SLOTS];
    int node [CAPTURE_SLOTS];
    int weight [CAPTURE_SLOTS];
    wide_t product [BRANCHES][CAPTURE_SLOTS];
    wide_t regressor [BRANCHES][CAPTURE_SLOTS];
    wide_t interpolated [CAPTURE_SLOTS];
    wide_t target [CAPTURE_SLOTS];
    wide_t error [CAPTURE_SLOTS];

    // per node sums, pairs in the order (0, 1), (0, 2), (1, 2)
    longint diagonal [NODES][BRANCHES];
    wide_t off_diagonal [NODES][BRANCHES];
    wide_t rhs [NODES][BRANCHES];
    longint count [NODES];

    // node step
    bit kept [NODES];
    int shift [NODES];
    longint diagonal_norm [NODES][BRANCHES];
    wide_t off_norm [NODES][BRANCHES];
    wide_t rhs_norm [NODES][BRANCHES];
    int width [NODES][BRANCHES];
    longint reciprocal [NODES][BRANCHES];
    bit dependent [NODES][BRANCHES];
    int tie [NODES][BRANCHES];
    bit held [NODES][BRANCHES];
    wide_t correction [NODES][BRANCHES];

    // results
    complex16_t new_gain [BRANCHES][NODES];
    complex16_t slope [BRANCHES][NODES];

    function new();
      for (int a = 0; a < REF_WORDS; a++)
        ref_memory[a] = '0;
      for (int m = 0; m < 2; m++)
        for (int a = 0; a < OBS_WORDS; a++)
          obs_memory[m][a] = '0;
      for (int b = 0; b < BRANCHES; b++)
        for (int j = 0; j < NODES; j++)
          gain[b][j] = '0;
      params = '0;
    endfunction

    function logic [31:0] entry(int n);
      logic [63:0] word;
      word = ref_memory[n / 2];
      return (n % 2 == 1) ? word[63:32] : word[31:0];
    endfunction

    // reading: samples outside the capture read as zero. No lag that
    // LAG_NOMINAL can give reaches them.
    function wide_t observation(int j);
      complex16_t sample;
      if (j < 0 || j >= CAPTURE_SLOTS) return '0;
      sample = observation_sample(obs_memory[j / 256][(j / 2) % OBS_WORDS], j % 2 == 1);
      return from16(sample);
    endfunction

    function table_word_t table_word(int branch, int j);
      table_word_t word;
      word.gain_i = new_gain[branch][j].i;
      word.gain_q = new_gain[branch][j].q;
      word.slope_i = slope[branch][j].i;
      word.slope_q = slope[branch][j].q;
      return word;
    endfunction

    // node sums as the accumulator memory words hold them
    function logic [255:0] accumulator_word(int j, int word);
      case (word)
        0: return {count[j], diagonal[j][2], diagonal[j][1], diagonal[j][0]};
        1: return {off_diagonal[j][1].im, off_diagonal[j][1].re, off_diagonal[j][0].im, off_diagonal[j][0].re};
        2: return {rhs[j][0].im, rhs[j][0].re, off_diagonal[j][2].im, off_diagonal[j][2].re};
        default: return {rhs[j][2].im, rhs[j][2].re, rhs[j][1].im, rhs[j][1].re};
      endcase
    endfunction

    function void run();
      search_lag();
      if (skipped) return;
      find_fraction();
      form_samples();
      accumulate();
      for (int j = 0; j < NODES; j++)
        solve_node(j);
      correct_gains();
    endfunction

    // lag search and reference energy test

    function void search_lag();
      wide_t o;
      wide_t scaled;
      longint unsigned power;
      longint unsigned best;
      int index;

      ref_energy = 0;
      for (int i = 0; i < LAGS; i++) begin
        correlation[i] = '0;
        obs_energy[i] = 0;
      end
      for (int n = 0; n < CAPTURE_SLOTS; n++) begin
        x[n] = wide(entry_i(entry(n)), entry_q(entry(n)));
        node[n] = entry_node(entry(n));
        weight[n] = entry_t7(entry(n));
      end

      // entries spread evenly from 32 to 508 - LAG_NOMINAL
      for (int k = 0; k < LAG_ENTRIES; k++) begin
        index = 32 + k * (476 - int'(params.lag_nominal)) / (LAG_ENTRIES - 1);
        ref_energy += magnitude2(x[index]);
        for (int i = 0; i < LAGS; i++) begin
          o = observation(index + int'(params.lag_nominal) + i - 3);
          correlation[i] = add(correlation[i], multiply(o, conjugate(x[index])));
          obs_energy[i] += magnitude2(o);
        end
      end

      skipped = ref_energy == 0 || (ref_energy >> 10) < longint'(params.ref_floor);
      if (skipped) return;

      best = 0;
      best_index = 0;
      for (int i = 0; i < LAGS; i++) begin
        scaled = shift_down(correlation[i], 4);
        power = longint'(magnitude2(scaled));
        metric[i] = divide(power * 64, longint'(obs_energy[i] >> 6), 32);
        if (i == 0 || metric[i] > best) begin
          best = metric[i];
          best_index = i;
        end
      end
      lag = int'(params.lag_nominal) + best_index - 3;
    endfunction

    // fractional lag over the whole capture, and interpolator coefficients

    function void find_fraction();
      measure_capture();
      place_fraction();
    endfunction

    function void measure_capture();
      wide_t o;
      wide_t scaled;
      bit fits;
      int middle;

      middle = (best_index < 1) ? 1 : (best_index > LAGS - 2) ? LAGS - 2 : best_index;
      centre = int'(params.lag_nominal) + middle - 3;
      for (int j = 0; j < 3; j++) begin
        capture_correlation[j] = '0;
        capture_energy[j] = 0;
      end
      for (int n = 32; n <= 507 - int'(params.lag_nominal); n++)
        for (int j = 0; j < 3; j++) begin
          o = observation(n + centre + j - 1);
          capture_correlation[j] = add(capture_correlation[j], multiply(o, conjugate(x[n])));
          capture_energy[j] += magnitude2(o);
        end

      // one shift for all three correlations
      capture_shift = 0;
      do begin
        fits = 1;
        for (int j = 0; j < 3; j++) begin
          scaled = shift_down(capture_correlation[j], capture_shift);
          if (scaled.re < -(longint'(1) << 30) || scaled.re >= (longint'(1) << 30)
              || scaled.im < -(longint'(1) << 30) || scaled.im >= (longint'(1) << 30)) fits = 0;
        end
        if (!fits) capture_shift++;
      end while (!fits);
      for (int j = 0; j < 3; j++) begin
        scaled = shift_down(capture_correlation[j], capture_shift);
        capture_metric[j] = divide(4 * longint'(magnitude2(scaled)), longint'(capture_energy[j]), 32);
      end
    endfunction

    // vertex of the parabola through the three metrics, from lag, centre
    // and capture_metric
    function void place_fraction();
      longint unsigned minus;
      longint unsigned plus;
      longint unsigned difference;
      longint q;
      longint lowest;
      longint highest;
      longint s2;
      longint s3;
      longint d1;
      longint d3;

      minus = capture_metric[0];
      plus = capture_metric[2];
      curvature = 2 * (2 * longint'(capture_metric[1]) - longint'(minus) - longint'(plus));
      position = longint'(lag) * 16384;
      if (curvature > 0) begin
        difference = (plus >= minus) ? plus - minus : minus - plus;
        q = longint'(divide(difference * 16384, longint'(curvature), 16));
        if (q > 49152) q = 49152;
        position = longint'(centre) * 16384 + ((plus >= minus) ? q : -q);
        lowest = (longint'(params.lag_nominal) - 3) * 16384;
        highest = (longint'(params.lag_nominal) + 3) * 16384;
        if (position < lowest) position = lowest;
        if (position > highest) position = highest;
      end
      whole = int'(position >>> 14);
      fraction = int'(position - 16384 * longint'(whole));

      s2 = (longint'(fraction) * fraction) >> 14;
      s3 = (s2 * fraction) >> 14;
      d1 = (longint'(fraction) * 2731) >> 14;
      d3 = (s3 * 2731) >> 14;
      tap[0] = (s2 >> 1) - 2 * d1 - d3;
      tap[1] = 16384 - (longint'(fraction) >> 1) - s2 + (s3 >> 1);
      tap[2] = longint'(fraction) + (s2 >> 1) - (s3 >> 1);
      tap[3] = d3 - d1;

      first_sample = (1 - whole > 0) ? 1 - whole : 0;
      last_sample = (509 - whole < 511) ? 509 - whole : 511;
    endfunction

    // drives, regressors, interpolated observation, target and error

    function wide_t node_gain(int branch, int j);
      return from16(gain[branch][j]);
    endfunction

    function wide_t product_at(int branch, int n);
      if (n < 0 || n >= CAPTURE_SLOTS) return '0;
      return product[branch][n];
    endfunction

    function void form_samples();
      wide_t g;
      wide_t sum;
      coefficients_t c;

      for (int n = 0; n < CAPTURE_SLOTS; n++)
        for (int b = 0; b < BRANCHES; b++) begin
          if (node[n] < 31) begin
            g = add(node_gain(b, node[n]),
                    shift_down(scale(add(node_gain(b, node[n] + 1), scale(node_gain(b, node[n]), -1)), longint'(weight[n])), 7));
          end else begin
            g = node_gain(b, 31);
          end
          product[b][n] = clamp(round_down(multiply(g, x[n]), 10), 14);
        end

      for (int n = 0; n < CAPTURE_SLOTS; n++) begin
        regressor[0][n] = product[0][n];
        for (int b = 1; b < BRANCHES; b++) begin
          c = (b == 1) ? params.pk1_coef : params.pk2_coef;
          sum = scale(product_at(b, n + 1), signed16(c[0]));
          sum = add(sum, scale(product_at(b, n), signed16(c[1])));
          sum = add(sum, scale(product_at(b, n - 1), signed16(c[2])));
          sum = add(sum, scale(product_at(b, n - 2), signed16(c[3])));
          regressor[b][n] = clamp(round_down(sum, 14), 14);
        end
        target[n] = clamp(round_down(multiply(wide(signed16(params.target_i), signed16(params.target_q)), x[n]), 10), 16);
        interpolated[n] = '0;
        error[n] = '0;
      end

      for (int n = first_sample; n <= last_sample; n++) begin
        sum = '0;
        for (int h = 0; h < 4; h++)
          sum = add(sum, scale(observation(n + whole - 1 + h), tap[h]));
        interpolated[n] = clamp(round_down(sum, 14), 16);
        error[n] = clamp(add(target[n], scale(interpolated[n], -1)), 16);
      end
    endfunction

    // weighted normal equations

    function void add_sample(int j, int w, int n);
      wide_t v [BRANCHES];
      for (int b = 0; b < BRANCHES; b++)
        v[b] = shift_down(scale(regressor[b][n], longint'(w)), 3);
      for (int b = 0; b < BRANCHES; b++) begin
        diagonal[j][b] += multiply(conjugate(v[b]), regressor[b][n]).re;
        rhs[j][b] = add(rhs[j][b], multiply(conjugate(v[b]), error[n]));
      end
      off_diagonal[j][0] = add(off_diagonal[j][0], multiply(conjugate(v[0]), regressor[1][n]));
      off_diagonal[j][1] = add(off_diagonal[j][1], multiply(conjugate(v[0]), regressor[2][n]));
      off_diagonal[j][2] = add(off_diagonal[j][2], multiply(conjugate(v[1]), regressor[2][n]));
      count[j]++;
    endfunction

    function void accumulate();
      for (int j = 0; j < NODES; j++) begin
        count[j] = 0;
        for (int b = 0; b < BRANCHES; b++) begin
          diagonal[j][b] = 0;
          off_diagonal[j][b] = '0;
          rhs[j][b] = '0;
        end
      end
      for (int n = first_sample; n <= last_sample; n++) begin
        if (weight[n] == 0) begin
          add_sample(node[n], 128, n);
        end else begin
          add_sample(node[n], 128 - weight[n], n);
          // reading: an entry of node 31 with a nonzero fraction cannot come
          // from the live path, and node 32 does not exist.
          if (node[n] < 31) add_sample(node[n] + 1, weight[n], n);
        end
      end
    endfunction

    // tests, normalization, pair dependence and ties, reciprocals and sweeps

    function wide_t coupling(int j, int b, int c);
      int pair;
      pair = b + c - 1;
      return (b < c) ? off_norm[j][pair] : conjugate(off_norm[j][pair]);
    endfunction

    function void set_coupling(int j, int b, int c, wide_t value);
      int pair;
      pair = b + c - 1;
      off_norm[j][pair] = (b < c) ? value : conjugate(value);
    endfunction

    function void solve_node(int j);
      longint largest;
      longint loading;
      longint denominator;
      longint pair_product;
      longint pair_square;
      wide_t residual;
      int pair_first [BRANCHES];
      int pair_second [BRANCHES];
      int pairs;
      int first;
      int second;
      int third;

      pair_first = '{0, 0, 1};
      pair_second = '{1, 2, 2};
      for (int b = 0; b < BRANCHES; b++) begin
        correction[j][b] = '0;
        dependent[j][b] = 0;
        tie[j][b] = b;
        held[j][b] = 1;
        diagonal_norm[j][b] = 0;
        off_norm[j][b] = '0;
        rhs_norm[j][b] = '0;
        width[j][b] = 0;
        reciprocal[j][b] = 0;
      end
      shift[j] = 0;

      kept[j] = count[j] < longint'(params.count_min)
             || ((diagonal[j][0] + diagonal[j][1] + diagonal[j][2]) >> 16) < longint'(params.energy_floor);
      if (kept[j]) return;

      largest = diagonal[j][0];
      for (int b = 1; b < BRANCHES; b++)
        if (diagonal[j][b] > largest) largest = diagonal[j][b];
      while ((largest >> shift[j]) >= 65536)
        shift[j]++;
      for (int b = 0; b < BRANCHES; b++) begin
        diagonal_norm[j][b] = diagonal[j][b] >> shift[j];
        off_norm[j][b] = clamp(shift_down(off_diagonal[j][b], shift[j]), 17);
        rhs_norm[j][b] = clamp(shift_down(rhs[j][b], shift[j]), 22);
      end

      pairs = 0;
      for (int p = 0; p < BRANCHES; p++) begin
        pair_product = diagonal_norm[j][pair_first[p]] * diagonal_norm[j][pair_second[p]];
        pair_square = magnitude2(off_norm[j][p]);
        dependent[j][p] = params.dep_shift != 0
                       && diagonal_norm[j][pair_first[p]] > 0
                       && diagonal_norm[j][pair_second[p]] > 0
                       && pair_square >= pair_product - (pair_product >> params.dep_shift);
        if (dependent[j][p]) pairs++;
      end

      // ties: a dependent pair is solved for its summed regressor
      if (pairs >= 2) begin
        diagonal_norm[j][0] = diagonal_norm[j][0] + diagonal_norm[j][1] + diagonal_norm[j][2]
                            + 2 * (off_norm[j][0].re + off_norm[j][1].re + off_norm[j][2].re);
        if (diagonal_norm[j][0] < 0) diagonal_norm[j][0] = 0;
        rhs_norm[j][0] = add(rhs_norm[j][0], add(rhs_norm[j][1], rhs_norm[j][2]));
        tie[j][1] = 0;
        tie[j][2] = 0;
      end else if (pairs == 1) begin
        for (int p = 0; p < BRANCHES; p++)
          if (dependent[j][p]) begin
            first = pair_first[p];
            second = pair_second[p];
          end
        third = 3 - first - second;
        set_coupling(j, first, third, add(coupling(j, first, third), coupling(j, second, third)));
        diagonal_norm[j][first] = diagonal_norm[j][first] + diagonal_norm[j][second]
                                + 2 * off_norm[j][first + second - 1].re;
        if (diagonal_norm[j][first] < 0) diagonal_norm[j][first] = 0;
        rhs_norm[j][first] = add(rhs_norm[j][first], rhs_norm[j][second]);
        tie[j][second] = first;
      end

      loading = (params.loading == 0) ? 1 : longint'(params.loading);
      for (int b = 0; b < BRANCHES; b++) begin
        denominator = diagonal_norm[j][b] + loading;
        width[j][b] = bit_count(denominator);
        reciprocal[j][b] = longint'(divide(longint'(1) << (width[j][b] + 15), denominator, 17));
        held[j][b] = tie[j][b] != b;
      end

      for (int sweep = 0; sweep < int'(params.sweeps); sweep++)
        for (int b = 0; b < BRANCHES; b++) begin
          if (held[j][b]) continue;
          residual = scale(rhs_norm[j][b], 16384);
          for (int c = 0; c < BRANCHES; c++)
            if (c != b) residual = add(residual, scale(multiply(coupling(j, b, c), correction[j][c]), -1));
          residual = clamp(shift_down(residual, width[j][b]), 16);
          correction[j][b] = clamp(shift_down(scale(residual, reciprocal[j][b]), 15), 16);
        end
      for (int b = 0; b < BRANCHES; b++)
        correction[j][b] = correction[j][tie[j][b]];
    endfunction

    // new gains and slopes

    function void correct_gains();
      wide_t g;
      for (int b = 0; b < BRANCHES; b++)
        for (int j = 0; j < NODES; j++) begin
          g = node_gain(b, j);
          new_gain[b][j] = to16(clamp(add(g, round_down(multiply(correction[j][b], g), 14)), 16));
        end
      for (int b = 0; b < BRANCHES; b++)
        for (int j = 0; j < NODES; j++) begin
          if (j == NODES - 1) begin
            slope[b][j] = '0;
          end else begin
            g = add(from16(new_gain[b][j + 1]), scale(from16(new_gain[b][j]), -1));
            slope[b][j] = to16(clamp(shift_down(scale(g, longint'(params.rw[j])), 8), 16));
          end
        end
    endfunction

  endclass

endpackage
