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
  output logic               obs_rd_en,
  output logic [6:0]         obs_rd_addr,
  input  logic [63:0]        obs_rd_data,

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
    POWER,
    POWER_WAIT,
    CHECK,
    METRIC_WAIT,
    FRACTION,
    FRACTION_WAIT,
    COEF_FIRST,
    COEF_WAIT,
    FINISH
  } state_t;

  state_t state;

  // one pass a lag
  logic [2:0]         lag_index;
  logic [5:0]         lag;
  logic               slow;
  logic [8:0]         slot;
  logic [6:0]         sample;
  logic               fetch;
  logic [3:0]         drain_count;
  logic               have_data;
  logic               second_half;
  logic               half_ref;
  logic               half_obs;
  logic signed [9:0]  x_now [2];
  logic signed [15:0] o_now [2];
  logic signed [9:0]  x_held [2];

  logic signed [35:0] corr [2];
  logic [38:0]        energy;
  logic [26:0]        ref_energy;

  // two units take a second cycle in the first pass for |x|^2
  assign slow   = MAC_COUNT < 3 && lag_index == 3'd0;
  assign lag    = lag_nominal + {3'd0, lag_index} - 6'd3;
  assign sample = slow ? slot[7:1] : slot[6:0];
  assign fetch  = state == PASS && (!slow || !slot[0]);

  assign ref_rd_en   = fetch;
  assign ref_rd_addr = {2'd0, sample[6:1]};
  assign obs_rd_en   = fetch;
  assign obs_rd_addr = 7'(({1'b0, sample} + {2'd0, lag}) >> 1);

  // the read leaves through the sequencer's register, so data returns two cycles later
  logic fetch_sent;
  logic second_sent;
  logic half_ref_sent;
  logic half_obs_sent;

  always_ff @(posedge clk) begin
    fetch_sent    <= fetch;
    second_sent   <= state == PASS && slow && slot[0];
    half_ref_sent <= sample[0];
    half_obs_sent <= sample[0] ^ lag[0];
    have_data     <= fetch_sent;
    second_half   <= second_sent;
    half_ref      <= half_ref_sent;
    half_obs      <= half_obs_sent;
    if (have_data) begin
      x_held <= x_now;
    end
  end

  always_comb begin
    x_now[0] = half_ref ? ref_rd_data[53:44] : ref_rd_data[21:12];
    x_now[1] = half_ref ? ref_rd_data[63:54] : ref_rd_data[31:22];
    o_now[0] = half_obs ? obs_rd_data[47:32] : obs_rd_data[15:0];
    o_now[1] = half_obs ? obs_rd_data[63:48] : obs_rd_data[31:16];
  end

  // metric operands
  logic signed [35:0] scaled [2];
  logic signed [17:0] high_re;
  logic signed [17:0] high_im;
  logic signed [17:0] low_re;
  logic signed [17:0] low_im;
  logic [1:0]         power_part;
  logic [1:0]         power_count;
  logic [63:0]        power_sum;
  logic [38:0]        power_energy;
  logic [2:0]         divide_index;
  logic               divide_pending;
  logic [2:0]         metric_count;
  logic [31:0]        metric [7];
  logic [2:0]         best;
  logic [31:0]        best_metric;

  always_comb begin
    scaled[0] = corr[0] >>> 4;
    scaled[1] = corr[1] >>> 4;
    high_re   = 18'(scaled[0] >>> 14);
    high_im   = 18'(scaled[1] >>> 14);
    low_re    = {4'd0, scaled[0][13:0]};
    low_im    = {4'd0, scaled[1][13:0]};
  end

  // fraction and coefficients
  logic signed [23:0] position;
  logic [13:0]        fraction;
  logic [13:0]        s2;
  logic [13:0]        s3;
  logic [13:0]        d1;
  logic [1:0]         coef_stage;
  logic [5:0]         lag_best;
  logic [31:0]        metric_low;
  logic [31:0]        metric_high;
  logic [32:0]        metric_diff;
  logic [34:0]        metric_curve;
  logic               rising;

  assign lag_best     = lag_nominal + {3'd0, best} - 6'd3;
  always_comb begin
    metric_low  = metric[0];
    metric_high = metric[0];
    for (int i = 1; i < 7; i++) begin
      if (best - 3'd1 == 3'(i)) begin
        metric_low = metric[i];
      end
      if (best + 3'd1 == 3'(i)) begin
        metric_high = metric[i];
      end
    end
  end

  assign rising       = metric_high >= metric_low;
  assign metric_diff  = rising ? {1'b0, metric_high} - {1'b0, metric_low} : {1'b0, metric_low} - {1'b0, metric_high};
  assign metric_curve = ({3'd0, best_metric} << 2) - {2'd0, metric_low, 1'b0} - {2'd0, metric_high, 1'b0};
  assign fraction     = position[13:0];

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
    if (have_data) begin
      mac_valid[0] = 1'b1;
      mac_tag[0]   = {KIND_CORR, 7'd0};
      mac_valid[1] = 1'b1;
      mac_tag[1]   = {KIND_ENERGY, 7'd0};
      mac_a_re[1]  = 18'(o_now[0]);
      mac_a_im[1]  = 18'(o_now[1]);
      if (MAC_COUNT >= 3 && lag_index == 3'd0) begin
        mac_valid[2] = 1'b1;
        mac_tag[2]   = {KIND_REF, 7'd0};
        mac_b_re[2]  = 18'(x_now[0]);
        mac_b_im[2]  = 18'(x_now[1]);
      end
    end
    if (second_half) begin
      mac_valid[1] = 1'b1;
      mac_tag[1]   = {KIND_REF, 7'd0};
      mac_a_re[1]  = 18'(x_held[0]);
      mac_a_im[1]  = 18'(x_held[1]);
      mac_b_re[1]  = 18'(x_held[0]);
      mac_b_im[1]  = 18'(x_held[1]);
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

  // divider
  always_comb begin
    div_start       = 1'b0;
    div_numerator   = {power_sum[57:0], 6'd0};
    div_denominator = 48'(power_energy);
    div_width       = 6'd32;
    if (divide_pending && !div_busy && state != FRACTION) begin
      div_start = 1'b1;
    end
    if (state == FRACTION) begin
      div_numerator   = {17'd0, metric_diff, 14'd0};
      div_denominator = {13'd0, metric_curve};
      div_width       = 6'd14;
      div_start       = best != 3'd0 && best != 3'd6;
    end
  end

  // control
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
          if (slot == (slow ? 9'd255 : 9'd127)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 4'd7) begin
            state <= (lag_index == 3'd0) ? CHECK : POWER;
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
        POWER: begin
          if (power_part == 2'd2) begin
            state <= POWER_WAIT;
          end
        end
        POWER_WAIT: begin
          if (power_count == 2'd3 && !divide_pending) begin
            state <= (lag_index == 3'd6) ? METRIC_WAIT : PASS;
          end
        end
        METRIC_WAIT: begin
          if (metric_count == 3'd7) begin
            state <= FRACTION;
          end
        end
        FRACTION: begin
          state <= (best != 3'd0 && best != 3'd6) ? FRACTION_WAIT : COEF_FIRST;
        end
        FRACTION_WAIT: begin
          if (div_done) begin
            state <= COEF_FIRST;
          end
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
      slot        <= '0;
      drain_count <= '0;
    end else begin
      if (state == PASS) begin
        slot <= slot + 9'd1;
      end
      if (state == DRAIN) begin
        drain_count <= drain_count + 4'd1;
      end else begin
        drain_count <= '0;
      end
      if (state == POWER_WAIT && power_count == 2'd3 && !divide_pending) begin
        lag_index <= lag_index + 3'd1;
        slot      <= '0;
      end
    end
  end

  // pass sums
  always_ff @(posedge clk) begin
    if (state == IDLE || (state == POWER_WAIT && power_count == 2'd3 && !divide_pending)) begin
      corr[0] <= '0;
      corr[1] <= '0;
      energy  <= '0;
    end else begin
      for (int m = 0; m < MAC_COUNT; m++) begin
        if (res_valid[m] && res_tag[m][9:7] == KIND_CORR) begin
          corr[0] <= corr[0] + 36'(res_re[m]);
          corr[1] <= corr[1] + 36'(res_im[m]);
        end
        if (res_valid[m] && res_tag[m][9:7] == KIND_ENERGY) begin
          energy <= energy + 39'(res_re[m]);
        end
      end
    end
    if (state == IDLE) begin
      ref_energy <= '0;
    end else begin
      for (int m = 0; m < MAC_COUNT; m++) begin
        if (res_valid[m] && res_tag[m][9:7] == KIND_REF) begin
          ref_energy <= ref_energy + 27'(res_re[m]);
        end
      end
    end
  end

  // metrics, each division overlapping the next pass
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      power_part     <= '0;
      power_count    <= '0;
      power_sum      <= '0;
      divide_pending <= 1'b0;
      divide_index   <= '0;
      metric_count   <= '0;
    end else begin
      if (state == POWER) begin
        power_part <= power_part + 2'd1;
        if (power_part == 2'd0) begin
          power_sum    <= '0;
          power_count  <= '0;
          power_energy <= energy;
        end
      end
      if (state == POWER_WAIT && power_count == 2'd3 && !divide_pending) begin
        power_part     <= '0;
        divide_pending <= 1'b1;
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
      if (div_done && state != FRACTION_WAIT) begin
        metric[divide_index] <= div_quotient;
        divide_index         <= divide_index + 3'd1;
        metric_count         <= metric_count + 3'd1;
      end
    end
  end

  // ranking: the lowest lag wins a tie
  always_ff @(posedge clk) begin
    if (state != IDLE && state != FRACTION_WAIT && div_done) begin
      if (divide_index == 3'd0 || div_quotient > best_metric) begin
        best        <= divide_index;
        best_metric <= div_quotient;
      end
    end
  end

  // fraction and coefficients
  always_ff @(posedge clk) begin
    if (state == FRACTION) begin
      position <= 24'({lag_best, 14'd0});
    end
    if (state == FRACTION_WAIT && div_done) begin
      if (rising) begin
        position <= position + 24'(div_quotient[14:0]);
      end else begin
        position <= position - 24'(div_quotient[14:0]);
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
      first_sample <= (position < 0) ? 10'd2 : (position < 24'sd16384) ? 10'd1 : 10'd0;
      last_sample  <= 10'(10'sd509 - 10'(position >>> 14));
    end
  end

endmodule
