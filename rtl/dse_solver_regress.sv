module dse_solver_regress (
  input  logic               clk,
  input  logic               active,
  input  logic [3:0]         frame_cycle,
  input  logic [9:0]         frame,
  input  logic signed [10:0] entry_start,
  input  logic [9:0]         obs_start,

  output logic               ref_rd_en,
  output logic [7:0]         ref_rd_addr,
  input  logic [63:0]        ref_rd_data,
  output logic               obs0_rd_en,
  output logic               obs1_rd_en,
  output logic [6:0]         obs_rd_addr,
  input  logic [63:0]        obs0_rd_data,
  input  logic [63:0]        obs1_rd_data,

  output logic [4:0]         copy_node,
  input  logic [31:0]        copy_gain [3],

  input  logic signed [15:0] target_i,
  input  logic signed [15:0] target_q,
  input  logic signed [15:0] pk1_coef [4],
  input  logic signed [15:0] pk2_coef [4],
  input  logic signed [15:0] interp_coef [4],

  output logic signed [13:0] sample_u [3][2],
  output logic signed [15:0] sample_e [2],
  output logic [7:0]         sample_weight_even,
  output logic [7:0]         sample_weight_odd,
  output logic [4:0]         sample_node_even,
  output logic [4:0]         sample_node_odd,
  output logic               sample_even_used,
  output logic               sample_odd_used
);

  // entry and observation fetch
  logic signed [11:0] fetch_entry;
  logic               fetch_entry_inside;
  logic               fetch_entry_inside_q;
  logic               fetch_entry_half;
  logic [31:0]        next_entry;
  logic [31:0]        entry;
  logic [31:0]        entry_history [2];
  logic [10:0]        fetch_obs;
  logic               fetch_obs_half;
  logic               fetch_obs_memory;
  logic signed [15:0] next_obs [2];
  logic signed [15:0] window [4][2];

  assign fetch_entry        = 12'(entry_start) + 12'(frame);
  assign fetch_entry_inside = fetch_entry >= 0 && fetch_entry <= 12'sd511;
  assign fetch_obs          = 11'(obs_start) + 11'(frame) - 11'd1;

  // requests leave through a register of the sequencer, so they are formed a cycle early
  assign ref_rd_en   = active && frame_cycle == 4'd5 && fetch_entry_inside;
  assign ref_rd_addr = fetch_entry[8:1];
  assign obs0_rd_en  = active && frame_cycle == 4'd5 && frame != '0 && fetch_obs[10:8] == 3'd0;
  assign obs1_rd_en  = active && frame_cycle == 4'd5 && frame != '0 && fetch_obs[10:8] == 3'd1;
  assign obs_rd_addr = fetch_obs[7:1];

  always_ff @(posedge clk) begin
    if (frame_cycle == 4'd6) begin
      fetch_entry_inside_q <= fetch_entry_inside;
      fetch_entry_half     <= fetch_entry[0];
      fetch_obs_half       <= fetch_obs[0];
      fetch_obs_memory     <= fetch_obs[8];
    end
    if (frame_cycle == 4'd7) begin
      next_entry <= '0;
      if (fetch_entry_inside_q) begin
        next_entry <= fetch_entry_half ? ref_rd_data[63:32] : ref_rd_data[31:0];
      end
      if (fetch_obs_memory) begin
        next_obs[0] <= fetch_obs_half ? obs1_rd_data[47:32] : obs1_rd_data[15:0];
        next_obs[1] <= fetch_obs_half ? obs1_rd_data[63:48] : obs1_rd_data[31:16];
      end else begin
        next_obs[0] <= fetch_obs_half ? obs0_rd_data[47:32] : obs0_rd_data[15:0];
        next_obs[1] <= fetch_obs_half ? obs0_rd_data[63:48] : obs0_rd_data[31:16];
      end
    end
    if (frame_cycle == 4'd8) begin
      entry            <= next_entry;
      entry_history[0] <= entry;
      entry_history[1] <= entry_history[0];
      window[0]        <= window[1];
      window[1]        <= window[2];
      window[2]        <= window[3];
      window[3]        <= next_obs;
    end
  end

  // entry fields of the gain stage
  logic [4:0]        node;
  logic [6:0]        t7;
  logic signed [9:0] x_re;
  logic signed [9:0] x_im;

  assign node = entry[4:0];
  assign t7   = entry[11:5];
  assign x_re = entry[21:12];
  assign x_im = entry[31:22];

  // gain interpolation, one branch a cycle in two stages
  logic [31:0]        gain_low [3];
  logic signed [15:0] gain [3][2];
  logic [1:0]         interp_branch;
  logic [1:0]         add_branch;
  logic               add_valid;
  logic signed [16:0] gain_step [2];
  logic signed [24:0] gain_product [2];
  logic signed [16:0] gain_part [2];
  logic signed [15:0] gain_base [2];

  assign copy_node = (frame_cycle >= 4'd1 && frame_cycle <= 4'd3 && node != 5'd31) ? node + 5'd1 : node;

  always_comb begin
    case (frame_cycle)
      4'd2:    interp_branch = 2'd1;
      4'd3:    interp_branch = 2'd2;
      default: interp_branch = 2'd0;
    endcase
    for (int z = 0; z < 2; z++) begin
      case (interp_branch)
        2'd1:    gain_step[z] = 17'(signed'(copy_gain[1][16*z +: 16])) - 17'(signed'(gain_low[1][16*z +: 16]));
        2'd2:    gain_step[z] = 17'(signed'(copy_gain[2][16*z +: 16])) - 17'(signed'(gain_low[2][16*z +: 16]));
        default: gain_step[z] = 17'(signed'(copy_gain[0][16*z +: 16])) - 17'(signed'(gain_low[0][16*z +: 16]));
      endcase
      gain_product[z] = 25'(gain_step[z]) * 25'($signed({1'b0, t7}));
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle == 4'd1) begin
      gain_low <= copy_gain;
    end
    add_valid  <= frame_cycle >= 4'd2 && frame_cycle <= 4'd4;
    add_branch <= interp_branch;
    for (int z = 0; z < 2; z++) begin
      gain_part[z] <= (node == 5'd31) ? 17'sd0 : 17'(gain_product[z] >>> 7);
      case (interp_branch)
        2'd1:    gain_base[z] <= signed'(gain_low[1][16*z +: 16]);
        2'd2:    gain_base[z] <= signed'(gain_low[2][16*z +: 16]);
        default: gain_base[z] <= signed'(gain_low[0][16*z +: 16]);
      endcase
    end
    if (add_valid) begin
      for (int z = 0; z < 2; z++) begin
        gain[add_branch][z] <= 16'(gain_base[z] + 16'(gain_part[z]));
      end
    end
  end

  // product unit
  logic signed [15:0] mul_a [4];
  logic signed [13:0] mul_b [4];
  logic signed [15:0] mul_a_q [4];
  logic signed [13:0] mul_b_q [4];
  logic signed [29:0] mul_p [4];
  logic               subtract;
  logic [2:0]         subtract_pipe;
  logic signed [32:0] unit_re;
  logic signed [32:0] unit_im;

  logic signed [13:0] drive_history [3][4][2];
  logic signed [15:0] target_history [2][2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mul_a[i] = '0;
      mul_b[i] = '0;
    end
    subtract = 1'b0;
    case (frame_cycle)
      4'd0, 4'd1, 4'd2, 4'd3: begin
        for (int pair = 0; pair < 2; pair++) begin
          automatic int tap = 2 * frame_cycle[0] + pair;
          mul_a[pair]     = frame_cycle[1] ? pk2_coef[tap] : pk1_coef[tap];
          mul_b[pair]     = frame_cycle[1] ? drive_history[2][tap][0] : drive_history[1][tap][0];
          mul_a[pair + 2] = mul_a[pair];
          mul_b[pair + 2] = frame_cycle[1] ? drive_history[2][tap][1] : drive_history[1][tap][1];
        end
      end
      4'd4, 4'd5, 4'd6, 4'd7: begin
        automatic int b = (frame_cycle == 4'd4) ? 1 : (frame_cycle == 4'd5) ? 2 : 0;
        subtract = 1'b1;
        mul_a[0] = (frame_cycle == 4'd7) ? target_i : gain[b][0];
        mul_b[0] = 14'(x_re);
        mul_a[1] = (frame_cycle == 4'd7) ? target_q : gain[b][1];
        mul_b[1] = 14'(x_im);
        mul_a[2] = mul_a[0];
        mul_b[2] = 14'(x_im);
        mul_a[3] = mul_a[1];
        mul_b[3] = 14'(x_re);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    mul_a_q       <= mul_a;
    mul_b_q       <= mul_b;
    subtract_pipe <= {subtract_pipe[1:0], subtract};
  end

  for (genvar i = 0; i < 4; i++) begin : g_unit
    dse_solver_mult #(.AW(16), .BW(14)) u_mult (.clk(clk), .a(mul_a_q[i]), .b(mul_b_q[i]), .p(mul_p[i]));
  end

  always_ff @(posedge clk) begin
    unit_re <= subtract_pipe[2] ? 33'(mul_p[0]) - 33'(mul_p[1]) : 33'(mul_p[0]) + 33'(mul_p[1]);
    unit_im <= 33'(mul_p[2]) + 33'(mul_p[3]);
  end

  // taps, drives and target
  logic signed [33:0] tap_sum [2];
  logic signed [13:0] filtered [3][2];
  logic signed [13:0] drive_round [2];
  logic signed [15:0] target_round [2];
  logic signed [33:0] tap_total [2];

  always_comb begin
    drive_round[0]  = 14'(sat_value(35'(unit_re) + 35'sd512 >>> 10, 14));
    drive_round[1]  = 14'(sat_value(35'(unit_im) + 35'sd512 >>> 10, 14));
    target_round[0] = 16'(sat_value(35'(unit_re) + 35'sd512 >>> 10, 16));
    target_round[1] = 16'(sat_value(35'(unit_im) + 35'sd512 >>> 10, 16));
    tap_total[0]    = tap_sum[0] + 34'(unit_re);
    tap_total[1]    = tap_sum[1] + 34'(unit_im);
  end

  function automatic logic signed [34:0] sat_value(input logic signed [34:0] value, input int width);
    logic signed [34:0] high;
    logic signed [34:0] low;
    high = (35'sd1 <<< (width - 1)) - 35'sd1;
    low  = -(35'sd1 <<< (width - 1));
    sat_value = (value > high) ? high : (value < low) ? low : value;
  endfunction

  always_ff @(posedge clk) begin
    case (frame_cycle)
      4'd4, 4'd6: begin
        tap_sum[0] <= 34'(unit_re);
        tap_sum[1] <= 34'(unit_im);
      end
      4'd5, 4'd7: begin
        for (int z = 0; z < 2; z++) begin
          filtered[(frame_cycle == 4'd5) ? 1 : 2][z] <= 14'(sat_value(35'(tap_total[z]) + 35'sd8192 >>> 14, 14));
        end
      end
      default: begin
      end
    endcase
    if (frame_cycle == 4'd8) begin
      for (int t = 3; t > 0; t--) begin
        drive_history[1][t] <= drive_history[1][t - 1];
      end
      drive_history[1][0] <= drive_round;
    end
    if (frame_cycle == 4'd0) begin
      for (int t = 3; t > 0; t--) begin
        drive_history[2][t] <= drive_history[2][t - 1];
      end
      drive_history[2][0] <= drive_round;
    end
    if (frame_cycle == 4'd1) begin
      drive_history[0][1] <= drive_history[0][0];
      drive_history[0][0] <= drive_round;
    end
    if (frame_cycle == 4'd2) begin
      target_history[1] <= target_history[0];
      target_history[0] <= target_round;
    end
  end

  // observation interpolator
  logic signed [15:0] interp_a;
  logic signed [15:0] interp_b [2];
  logic signed [31:0] interp_p [2];
  logic signed [33:0] interp_sum [2];
  logic signed [15:0] observation [2];
  logic signed [15:0] error [2];

  always_ff @(posedge clk) begin
    interp_a    <= interp_coef[frame_cycle[1:0]];
    interp_b[0] <= window[frame_cycle[1:0]][0];
    interp_b[1] <= window[frame_cycle[1:0]][1];
  end

  dse_solver_mult #(.AW(16), .BW(16)) u_interp_re (.clk(clk), .a(interp_a), .b(interp_b[0]), .p(interp_p[0]));
  dse_solver_mult #(.AW(16), .BW(16)) u_interp_im (.clk(clk), .a(interp_a), .b(interp_b[1]), .p(interp_p[1]));

  always_ff @(posedge clk) begin
    for (int z = 0; z < 2; z++) begin
      if (frame_cycle == 4'd3) begin
        interp_sum[z] <= 34'(interp_p[z]);
      end else if (frame_cycle <= 4'd6) begin
        interp_sum[z] <= interp_sum[z] + 34'(interp_p[z]);
      end
    end
    if (frame_cycle == 4'd7) begin
      for (int z = 0; z < 2; z++) begin
        observation[z] <= 16'(sat_value(35'(interp_sum[z]) + 35'sd8192 >>> 14, 16));
      end
    end
  end

  always_comb begin
    for (int z = 0; z < 2; z++) begin
      error[z] = 16'(sat_value(35'(target_history[1][z]) - 35'(observation[z]), 16));
    end
  end

  // node weights of the sample
  logic [4:0]         sample_node;
  logic [6:0]         sample_t7;
  logic               split;
  logic [7:0]         weight_even;
  logic signed [13:0] regressor [3][2];

  assign sample_node = entry_history[1][4:0];
  assign sample_t7   = entry_history[1][11:5];
  assign split       = sample_t7 != 7'd0 && sample_node != 5'd31;

  always_comb begin
    if (!split) begin
      weight_even = sample_node[0] ? 8'd0 : 8'd128;
    end else begin
      weight_even = sample_node[0] ? {1'b0, sample_t7} : 8'd128 - {1'b0, sample_t7};
    end
    regressor[0] = drive_history[0][1];
    regressor[1] = filtered[1];
    regressor[2] = filtered[2];
  end

  always_ff @(posedge clk) begin
    if (frame_cycle == 4'd8) begin
      sample_u           <= regressor;
      sample_weight_even <= weight_even;
      sample_weight_odd  <= 8'd128 - weight_even;
      sample_e         <= error;
      sample_node_even <= sample_node[0] ? sample_node + 5'd1 : sample_node;
      sample_node_odd  <= sample_node[0] ? sample_node : sample_node + 5'd1;
      sample_even_used <= !sample_node[0] || split;
      sample_odd_used  <= sample_node[0] || split;
    end
  end

endmodule
