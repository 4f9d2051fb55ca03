module dse_solver_lag #(
  parameter int MAC_COUNT = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               cancel,
  input  logic [5:0]         lag_nominal,
  input  logic [15:0]        ref_floor,

  output logic               ref_rd_en,
  output logic [7:0]         ref_rd_addr,
  input  logic [63:0]        ref_rd_data,
  output logic               obs0_rd_en,
  output logic               obs1_rd_en,
  output logic [6:0]         obs_rd_addr,
  input  logic [63:0]        obs0_rd_data,
  input  logic [63:0]        obs1_rd_data,

  output logic               mac_valid [3],
  output logic [9:0]         mac_tag [3],
  output logic               mac_conj [3],
  output logic signed [17:0] mac_a_re [3],
  output logic signed [17:0] mac_a_im [3],
  output logic signed [17:0] mac_b_re [3],
  output logic signed [17:0] mac_b_im [3],
  input  logic               res_valid [3],
  input  logic [9:0]         res_tag [3],
  input  logic signed [36:0] res_re [3],
  input  logic signed [36:0] res_im [3],

  output logic               div_start,
  output logic [63:0]        div_numerator,
  output logic [47:0]        div_denominator,
  output logic [5:0]         div_width,
  input  logic               div_busy,
  input  logic               div_done,
  input  logic [31:0]        div_quotient,

  output logic               done,
  output logic               skip,
  output logic signed [7:0]  base,
  output logic signed [15:0] coef [4],
  output logic [9:0]         first_sample,
  output logic [9:0]         last_sample
);

  localparam logic [2:0] KIND_CORR   = 3'd1;
  localparam logic [2:0] KIND_ENERGY = 3'd2;
  localparam logic [2:0] KIND_REF    = 3'd3;
  localparam logic [2:0] KIND_HH     = 3'd4;
  localparam logic [2:0] KIND_HL     = 3'd5;
  localparam logic [2:0] KIND_LL     = 3'd6;
  localparam logic [2:0] KIND_COEF   = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    PASS,
    DRAIN,
    CHECK,
    POWER,
    POWER_WAIT,
    METRIC_WAIT,
    SHIFT,
    FRACTION,
    FRACTION_WAIT,
    CLAMP,
    COEF_FIRST,
    COEF_WAIT,
    FINISH
  } state_t;

  state_t state;

  // one pass a lag, then one pass over the whole capture around the centre lag
  logic [2:0]         lag_index;
  logic [5:0]         lag;
  logic               whole;
  logic [5:0]         centre;
  logic [8:0]         last_step;
  logic               slow;
  logic               paired;
  logic [9:0]         slot;
  logic [8:0]         sample;
  logic [8:0]         ref_index;
  logic [8:0]         obs_index;
  logic [8:0]         entry;
  logic [6:0]         remainder;
  logic [6:0]         entry_step;
  logic [7:0]         remainder_next;
  logic [8:0]         window_end;
  logic               power_done;
  logic               fetch;
  logic [3:0]         drain_count;
  logic               have_data;
  logic               second_half;
  logic               half_ref;
  logic               half_obs;
  logic               obs_high;
  logic [2:0]         window_mask;
  logic signed [9:0]  x_now [2];
  logic signed [15:0] o_now [2];
  logic signed [9:0]  x_held [2];
  logic signed [15:0] o_back [2][2];

  logic signed [35:0] corr [3][2];
  logic [40:0]        energy [3];
  logic [26:0]        ref_energy;

  // two units take a second cycle in the first pass for |x|^2, and every
  // sample of the whole pass takes two cycles for its four products
  assign slow       = MAC_COUNT < 3 && lag_index == 3'd0 && !whole;
  assign paired     = slow || whole;
  assign lag        = lag_nominal + {3'd0, lag_index} - 6'd3;
  assign last_step  = 9'(10'd509 - {4'd0, lag_nominal});
  assign window_end = 9'(10'd507 - {4'd0, lag_nominal} + {4'd0, centre});
  assign sample     = paired ? slot[9:1] : {2'd0, slot[6:0]};
  assign ref_index  = whole ? sample - 9'd2 : entry;
  assign obs_index  = whole ? sample + {3'd0, centre} - 9'd1 : entry + {3'd0, lag};
  assign fetch      = state == PASS && (!paired || !slot[0]);

  // search entries n_k = 32 + floor(k (476 - LAG_NOMINAL) / 127): three
  // entries a step, and one more where the remainder carries
  assign entry_step     = 7'd95 - {1'b0, lag_nominal};
  assign remainder_next = {1'b0, remainder} + {1'b0, entry_step};

  always_ff @(posedge clk) begin
    if (state == IDLE || power_done) begin
      entry     <= 9'd32;
      remainder <= '0;
    end else if (fetch && !whole) begin
      if (remainder_next >= 8'd127) begin
        entry     <= entry + 9'd4;
        remainder <= 7'(remainder_next - 8'd127);
      end else begin
        entry     <= entry + 9'd3;
        remainder <= remainder_next[6:0];
      end
    end
  end

  assign ref_rd_en   = fetch;
  assign ref_rd_addr = ref_index[8:1];
  assign obs0_rd_en  = fetch && !obs_index[8];
  assign obs1_rd_en  = fetch && obs_index[8];
  assign obs_rd_addr = obs_index[7:1];

  // the read leaves through the sequencer's register, so data returns two cycles later
  logic       fetch_sent;
  logic       second_sent;
  logic       half_ref_sent;
  logic       half_obs_sent;
  logic       obs_high_sent;
  logic [2:0] window_sent;

  always_ff @(posedge clk) begin
    fetch_sent    <= fetch;
    second_sent   <= state == PASS && paired && slot[0];
    half_ref_sent <= ref_index[0];
    half_obs_sent <= obs_index[0];
    obs_high_sent <= obs_index[8];
    have_data     <= fetch_sent;
    second_half   <= second_sent;
    half_ref      <= half_ref_sent;
    half_obs      <= half_obs_sent;
    obs_high      <= obs_high_sent;
    window_mask   <= window_sent;
    if (have_data) begin
      x_held    <= x_now;
      o_back[0] <= o_back[1];
      o_back[1] <= o_now;
    end
  end

  // sums of the whole pass that take the sample: Q_-1, Q_0 and Q_1, and K_j with the last
  always_ff @(posedge clk) begin
    window_sent[0] <= obs_index < window_end;
    window_sent[1] <= obs_index >= {3'd0, centre} + 9'd32 && obs_index <= window_end;
    window_sent[2] <= obs_index > {3'd0, centre} + 9'd32;
  end

  always_comb begin
    x_now[0] = half_ref ? ref_rd_data[53:44] : ref_rd_data[21:12];
    x_now[1] = half_ref ? ref_rd_data[63:54] : ref_rd_data[31:22];
    if (obs_high) begin
      o_now[0] = half_obs ? obs1_rd_data[47:32] : obs1_rd_data[15:0];
      o_now[1] = half_obs ? obs1_rd_data[63:48] : obs1_rd_data[31:16];
    end else begin
      o_now[0] = half_obs ? obs0_rd_data[47:32] : obs0_rd_data[15:0];
      o_now[1] = half_obs ? obs0_rd_data[63:48] : obs0_rd_data[31:16];
    end
  end

  // metric operands: the lag passes square C_i >>> 4, the whole pass each K_j >>> s
  logic [1:0]         power_index;
  logic [2:0]         power_shift;
  logic [2:0]         fit_shift;
  logic signed [35:0] scaled [2];
  logic signed [17:0] high_re;
  logic signed [17:0] high_im;
  logic signed [17:0] low_re;
  logic signed [17:0] low_im;
  logic [1:0]         power_part;
  logic [1:0]         power_count;
  logic [63:0]        power_sum;
  logic [2:0]         divide_index;
  logic               divide_pending;
  logic [2:0]         metric_count;
  logic [2:0]         best;
  logic [31:0]        best_metric;
  logic [1:0]         wide_index;
  logic [31:0]        wide [2];

  function automatic logic [2:0] part_shift(input logic signed [35:0] value);
    logic signed [35:0] top;
    part_shift = 3'd5;
    for (int s = 4; s >= 0; s--) begin
      top = value >>> (30 + s);
      if (top == 36'sd0 || top == -36'sd1) begin
        part_shift = 3'(s);
      end
    end
  endfunction

  always_comb begin
    fit_shift = '0;
    for (int j = 0; j < 3; j++) begin
      for (int z = 0; z < 2; z++) begin
        if (part_shift(corr[j][z]) > fit_shift) begin
          fit_shift = part_shift(corr[j][z]);
        end
      end
    end
    for (int z = 0; z < 2; z++) begin
      case (power_index)
        2'd0:    scaled[z] = corr[0][z] >>> power_shift;
        2'd1:    scaled[z] = corr[1][z] >>> power_shift;
        default: scaled[z] = corr[2][z] >>> power_shift;
      endcase
    end
    high_re = 18'(scaled[0] >>> 14);
    high_im = 18'(scaled[1] >>> 14);
    low_re  = {4'd0, scaled[0][13:0]};
    low_im  = {4'd0, scaled[1][13:0]};
  end

  // fraction and coefficients
  logic signed [23:0] position;
  logic signed [23:0] low_bound;
  logic signed [23:0] high_bound;
  logic [13:0]        fraction;
  logic [13:0]        s2;
  logic [13:0]        s3;
  logic [13:0]        d1;
  logic [1:0]         coef_stage;
  logic [5:0]         lag_best;
  logic [2:0]         centre_index;
  logic [31:0]        wide_diff;
  logic signed [35:0] wide_curve;
  logic               rising_now;
  logic               rising;
  logic [15:0]        vertex_offset;

  assign lag_best      = lag_nominal + {3'd0, best} - 6'd3;
  assign centre_index  = (best == 3'd0) ? 3'd1 : (best == 3'd6) ? 3'd5 : best;
  // W_1 is the last quotient, which stays in the divider until the vertex division starts
  assign rising_now    = div_quotient >= wide[0];
  assign wide_diff     = rising_now ? div_quotient - wide[0] : wide[0] - div_quotient;
  assign wide_curve    = (36'({wide[1], 1'b0}) - 36'(wide[0]) - 36'(div_quotient)) <<< 1;
  assign vertex_offset = (div_quotient[15:0] > 16'd49152) ? 16'd49152 : div_quotient[15:0];
  assign low_bound     = 24'({lag_nominal - 6'd3, 14'd0});
  assign high_bound    = 24'({7'(lag_nominal) + 7'd3, 14'd0});
  assign fraction      = position[13:0];

  // product issue
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mac_valid[m] = 1'b0;
      mac_tag[m]   = '0;
      mac_conj[m]  = 1'b1;
      mac_a_re[m]  = 18'(x_now[0]);
      mac_a_im[m]  = 18'(x_now[1]);
      mac_b_re[m]  = 18'(o_now[0]);
      mac_b_im[m]  = 18'(o_now[1]);
    end
    if (have_data && !whole) begin
      mac_valid[0] = 1'b1;
      mac_tag[0]   = {KIND_CORR, 7'd0};
      mac_valid[1] = 1'b1;
      mac_tag[1]   = {KIND_ENERGY, 7'b0000010};
      mac_a_re[1]  = 18'(o_now[0]);
      mac_a_im[1]  = 18'(o_now[1]);
      if (MAC_COUNT >= 3 && lag_index == 3'd0) begin
        mac_valid[2] = 1'b1;
        mac_tag[2]   = {KIND_REF, 7'd0};
        mac_b_re[2]  = 18'(x_now[0]);
        mac_b_im[2]  = 18'(x_now[1]);
      end
    end
    if (second_half && !whole) begin
      mac_valid[1] = 1'b1;
      mac_tag[1]   = {KIND_REF, 7'd0};
      mac_a_re[1]  = 18'(x_held[0]);
      mac_a_im[1]  = 18'(x_held[1]);
      mac_b_re[1]  = 18'(x_held[0]);
      mac_b_im[1]  = 18'(x_held[1]);
    end
    if (have_data && whole) begin
      for (int m = 0; m < 2; m++) begin
        mac_valid[m] = window_mask[2];
        mac_tag[m]   = {KIND_CORR, 5'd0, 2'(m)};
        mac_b_re[m]  = 18'(o_back[m][0]);
        mac_b_im[m]  = 18'(o_back[m][1]);
      end
    end
    if (second_half && whole) begin
      mac_valid[0] = window_mask[2];
      mac_tag[0]   = {KIND_CORR, 7'd2};
      mac_a_re[0]  = 18'(x_held[0]);
      mac_a_im[0]  = 18'(x_held[1]);
      mac_b_re[0]  = 18'(o_back[1][0]);
      mac_b_im[0]  = 18'(o_back[1][1]);
      mac_valid[1] = 1'b1;
      mac_tag[1]   = {KIND_ENERGY, 4'd0, window_mask};
      mac_a_re[1]  = 18'(o_back[1][0]);
      mac_a_im[1]  = 18'(o_back[1][1]);
      mac_b_re[1]  = 18'(o_back[1][0]);
      mac_b_im[1]  = 18'(o_back[1][1]);
    end
    if (state == POWER) begin
      mac_valid[0] = 1'b1;
      mac_a_re[0]  = (power_part == 2'd2) ? low_re : high_re;
      mac_a_im[0]  = (power_part == 2'd2) ? low_im : high_im;
      mac_b_re[0]  = (power_part == 2'd0) ? high_re : low_re;
      mac_b_im[0]  = (power_part == 2'd0) ? high_im : low_im;
      mac_tag[0]   = (power_part == 2'd0) ? {KIND_HH, 7'd0} : (power_part == 2'd1) ? {KIND_HL, 7'd0} : {KIND_LL, 7'd0};
    end
    if (state == COEF_FIRST) begin
      for (int m = 0; m < 2; m++) begin
        mac_valid[m] = 1'b1;
        mac_conj[m]  = 1'b0;
        mac_tag[m]   = {KIND_COEF, 6'd0, 1'(m)};
        mac_a_re[m]  = {4'd0, fraction};
        mac_a_im[m]  = '0;
        mac_b_re[m]  = (m == 0) ? {4'd0, fraction} : 18'd2731;
        mac_b_im[m]  = '0;
      end
    end
    if (state == COEF_WAIT && res_valid[0] && res_tag[0][9:7] == KIND_COEF && res_tag[0][1:0] != 2'd3) begin
      mac_valid[0] = 1'b1;
      mac_conj[0]  = 1'b0;
      mac_a_re[0]  = {4'd0, res_re[0][27:14]};
      mac_a_im[0]  = '0;
      mac_b_im[0]  = '0;
      if (res_tag[0][1:0] == 2'd0) begin
        mac_tag[0]  = {KIND_COEF, 7'd2};
        mac_b_re[0] = {4'd0, fraction};
      end else begin
        mac_tag[0]  = {KIND_COEF, 7'd3};
        mac_b_re[0] = 18'd2731;
      end
    end
  end

  // divider: the seven lag metrics, the three metrics of the whole pass, then the vertex
  always_comb begin
    div_start       = 1'b0;
    div_numerator   = {power_sum[57:0], 6'd0};
    div_denominator = 48'(energy[1] >> 6);
    div_width       = 6'd32;
    if (whole) begin
      div_numerator = {power_sum[61:0], 2'd0};
      case (wide_index)
        2'd0:    div_denominator = 48'(energy[0]);
        2'd1:    div_denominator = 48'(energy[1]);
        default: div_denominator = 48'(energy[2]);
      endcase
    end
    // the pending flag can be set in the cycle of an abort, so no division starts while idle
    if (divide_pending && !div_busy && state != IDLE && state != FRACTION) begin
      div_start = 1'b1;
    end
    if (state == FRACTION) begin
      div_numerator   = {18'd0, wide_diff, 14'd0};
      div_denominator = 48'(wide_curve);
      div_width       = 6'd16;
      div_start       = wide_curve > 0;
    end
  end

  // control
  assign power_done = state == POWER_WAIT && power_count == 2'd3 && !divide_pending && !(whole && div_busy);

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      state <= IDLE;
      done  <= 1'b0;
      skip  <= 1'b0;
    end else begin
      done <= 1'b0;
      skip <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (whole ? slot == {last_step, 1'b1} : slot == (slow ? 10'd255 : 10'd127)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 4'd7) begin
            state <= whole ? SHIFT : (lag_index == 3'd0) ? CHECK : POWER;
          end
        end
        CHECK: begin
          if (ref_energy == '0 || 17'(ref_energy >> 10) < {1'b0, ref_floor}) begin
            state <= IDLE;
            done  <= 1'b1;
            skip  <= 1'b1;
          end else begin
            state <= POWER;
          end
        end
        SHIFT: begin
          state <= POWER;
        end
        POWER: begin
          if (power_part == 2'd2) begin
            state <= POWER_WAIT;
          end
        end
        POWER_WAIT: begin
          if (power_done) begin
            if (whole) begin
              state <= (power_index == 2'd2) ? METRIC_WAIT : POWER;
            end else begin
              state <= (lag_index == 3'd6) ? METRIC_WAIT : PASS;
            end
          end
        end
        METRIC_WAIT: begin
          if (!whole && metric_count == 3'd7) begin
            state <= PASS;
          end
          if (whole && wide_index == 2'd3) begin
            state <= FRACTION;
          end
        end
        FRACTION: begin
          state <= (wide_curve > 0) ? FRACTION_WAIT : COEF_FIRST;
        end
        FRACTION_WAIT: begin
          if (div_done) begin
            state <= CLAMP;
          end
        end
        CLAMP: begin
          state <= COEF_FIRST;
        end
        COEF_FIRST: begin
          state <= COEF_WAIT;
        end
        COEF_WAIT: begin
          if (coef_stage == 2'd3) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      lag_index   <= '0;
      whole       <= 1'b0;
      slot        <= '0;
      drain_count <= '0;
    end else begin
      if (state == PASS) begin
        slot <= slot + 10'd1;
      end
      if (state == DRAIN) begin
        drain_count <= drain_count + 4'd1;
      end else begin
        drain_count <= '0;
      end
      if (power_done && !whole) begin
        lag_index <= lag_index + 3'd1;
        slot      <= '0;
      end
      if (state == METRIC_WAIT && !whole && metric_count == 3'd7) begin
        whole  <= 1'b1;
        centre <= lag_nominal + {3'd0, centre_index} - 6'd3;
        slot   <= 10'd64;
      end
    end
  end

  // Pass sums. Unit 0 delivers C_i, K_-1 and K_1 to one adder pair. Unit 1
  // delivers K_0 and |o|^2 on alternate cycles, so the adders of K_0 also
  // take Q_-1 and Q_1, and Q_0 (E_i in a lag pass) has an adder of its own.
  localparam int REF_UNIT = (MAC_COUNT >= 3) ? 2 : 1;

  logic               corr_far;
  logic signed [35:0] corr_base [2];
  logic               unit_energy;
  logic signed [40:0] near_sum [2];

  assign corr_far    = res_tag[0][1];
  assign corr_base   = corr_far ? corr[2] : corr[0];
  assign unit_energy = res_tag[1][9:7] == KIND_ENERGY;
  assign near_sum[0] = (unit_energy ? energy[0] : 41'(corr[1][0])) + 41'(res_re[1]);
  assign near_sum[1] = (unit_energy ? energy[2] : 41'(corr[1][1])) + 41'(unit_energy ? res_re[1] : res_im[1]);

  // A lag pass's sums are cleared as its metric division starts, the cycle
  // after power_done and well before the next pass's first product.
  always_ff @(posedge clk) begin
    if (state == IDLE || (div_start && !whole)) begin
      for (int j = 0; j < 3; j++) begin
        corr[j][0] <= '0;
        corr[j][1] <= '0;
        energy[j]  <= '0;
      end
    end else begin
      if (res_valid[0] && res_tag[0][9:7] == KIND_CORR) begin
        if (corr_far) begin
          corr[2][0] <= corr_base[0] + 36'(res_re[0]);
          corr[2][1] <= corr_base[1] + 36'(res_im[0]);
        end else begin
          corr[0][0] <= corr_base[0] + 36'(res_re[0]);
          corr[0][1] <= corr_base[1] + 36'(res_im[0]);
        end
      end
      if (res_valid[1] && res_tag[1][9:7] == KIND_CORR) begin
        corr[1][0] <= near_sum[0][35:0];
        corr[1][1] <= near_sum[1][35:0];
      end
      if (res_valid[1] && unit_energy) begin
        if (res_tag[1][0]) begin
          energy[0] <= near_sum[0];
        end
        if (res_tag[1][1]) begin
          energy[1] <= energy[1] + 41'(res_re[1]);
        end
        if (res_tag[1][2]) begin
          energy[2] <= near_sum[1];
        end
      end
    end
    if (state == IDLE) begin
      ref_energy <= '0;
    end else if (res_valid[REF_UNIT] && res_tag[REF_UNIT][9:7] == KIND_REF) begin
      ref_energy <= ref_energy + 27'(res_re[REF_UNIT]);
    end
  end

  // metrics, each division overlapping the next pass or the next square
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      power_part     <= '0;
      power_count    <= '0;
      power_sum      <= '0;
      power_index    <= '0;
      power_shift    <= 3'd4;
      divide_pending <= 1'b0;
      divide_index   <= '0;
      metric_count   <= '0;
      wide_index     <= '0;
    end else begin
      if (state == SHIFT) begin
        power_index <= '0;
        power_shift <= fit_shift;
      end
      if (state == POWER) begin
        power_part <= power_part + 2'd1;
        if (power_part == 2'd0) begin
          power_sum    <= '0;
          power_count  <= '0;
        end
      end
      if (power_done) begin
        power_part     <= '0;
        divide_pending <= 1'b1;
        if (whole) begin
          power_index <= power_index + 2'd1;
        end
      end
      if (res_valid[0] && res_tag[0][9:7] >= KIND_HH && res_tag[0][9:7] <= KIND_LL) begin
        power_count <= power_count + 2'd1;
        case (res_tag[0][9:7])
          KIND_HH: power_sum <= power_sum + (64'(res_re[0]) << 28);
          KIND_HL: power_sum <= power_sum + (64'(res_re[0]) << 15);
          default: power_sum <= power_sum + 64'(res_re[0]);
        endcase
      end
      if (div_start && state != FRACTION) begin
        divide_pending <= 1'b0;
      end
      if (div_done && !whole) begin
        divide_index <= divide_index + 3'd1;
        metric_count <= metric_count + 3'd1;
      end
      if (div_done && whole && state != FRACTION_WAIT) begin
        if (wide_index != 2'd2) begin
          wide[wide_index[0]] <= div_quotient;
        end
        wide_index       <= wide_index + 2'd1;
      end
    end
  end

  // ranking: the lowest lag wins a tie
  always_ff @(posedge clk) begin
    if (state != IDLE && !whole && div_done) begin
      if (divide_index == 3'd0 || div_quotient > best_metric) begin
        best        <= divide_index;
        best_metric <= div_quotient;
      end
    end
  end

  // fraction and coefficients
  always_ff @(posedge clk) begin
    if (state == FRACTION) begin
      rising   <= rising_now;
      position <= (wide_curve > 0) ? 24'({centre, 14'd0}) : 24'({lag_best, 14'd0});
    end
    if (state == FRACTION_WAIT && div_done) begin
      if (rising) begin
        position <= position + 24'(vertex_offset);
      end else begin
        position <= position - 24'(vertex_offset);
      end
    end
    if (state == CLAMP) begin
      if (position < low_bound) begin
        position <= low_bound;
      end else if (position > high_bound) begin
        position <= high_bound;
      end
    end
    if (state == COEF_FIRST) begin
      coef_stage <= '0;
    end
    if (state == COEF_WAIT && res_valid[0] && res_tag[0][9:7] == KIND_COEF) begin
      case (res_tag[0][1:0])
        2'd0: s2 <= res_re[0][27:14];
        2'd2: s3 <= res_re[0][27:14];
        default: begin
        end
      endcase
      coef_stage <= coef_stage + 2'd1;
      if (res_tag[0][1:0] == 2'd3) begin
        coef[0] <= 16'({2'd0, s2} >> 1) - 16'({1'b0, d1, 1'b0}) - 16'(res_re[0][27:14]);
        coef[1] <= 16'd16384 - 16'(fraction >> 1) - 16'(s2) + 16'(s3 >> 1);
        coef[2] <= 16'(fraction) + 16'(s2 >> 1) - 16'(s3 >> 1);
        coef[3] <= 16'(res_re[0][27:14]) - 16'(d1);
      end
    end
    if (res_valid[1] && res_tag[1][9:7] == KIND_COEF) begin
      d1 <= res_re[1][27:14];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base         <= '0;
      first_sample <= '0;
      last_sample  <= '0;
    end else if (state == FINISH) begin
      base         <= 8'(position >>> 14);
      first_sample <= (position < 24'sd16384) ? 10'd1 : 10'd0;
      last_sample  <= 10'(10'sd509 - 10'(position >>> 14));
    end
  end

endmodule
