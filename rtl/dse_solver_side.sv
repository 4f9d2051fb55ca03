module dse_solver_side (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  // accumulation
  input  logic               accumulate,
  input  logic [3:0]         frame_cycle,
  input  logic               sample_valid,
  input  logic               sample_used,
  input  logic [4:0]         sample_node,
  input  logic [7:0]         sample_weight,
  input  logic signed [13:0] sample_u [3][2],
  input  logic signed [15:0] sample_e [2],

  // node step and sweeps
  input  logic               node_start,
  output logic               node_done,
  output logic [15:0]        node_kept,
  input  logic               sweep_start,
  output logic               sweep_done,
  input  logic [9:0]         count_min,
  input  logic [15:0]        energy_floor,
  input  logic [15:0]        loading,
  input  logic [3:0]         dep_shift,
  input  logic [3:0]         sweeps,

  // access by the sequencer while idle
  input  logic               outer_en,
  input  logic               outer_we,
  input  logic [5:0]         outer_addr,
  input  logic [255:0]       outer_wdata,

  // multiply unit
  output logic               mac_valid,
  output logic [9:0]         mac_tag,
  output logic               mac_conj,
  output logic signed [17:0] mac_a_re,
  output logic signed [17:0] mac_a_im,
  output logic signed [17:0] mac_b_re,
  output logic signed [17:0] mac_b_im,
  input  logic signed [36:0] res_re,
  input  logic signed [36:0] res_im,

  // accumulator memory
  output logic               ram_ce,
  output logic               ram_we,
  output logic [5:0]         ram_addr,
  output logic [255:0]       ram_wdata,
  input  logic [255:0]       ram_rdata
);

  logic [15:0]        touched;
  logic signed [63:0] lane [4];
  logic signed [63:0] read_lane [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_lane[i] = ram_rdata[64*i +: 64];
    end
  end

  // accumulation
  logic       current_used;
  logic       current_fresh;
  logic [3:0] current_index;
  logic       previous_used;
  logic [3:0] previous_index;
  logic       issue;
  logic       word_first;
  logic       word_used;
  logic       word_fresh;
  logic signed [63:0] addend [4];

  assign issue = accumulate && sample_valid && sample_used;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      current_used  <= 1'b0;
      previous_used <= 1'b0;
      touched       <= '0;
    end else if (accumulate && frame_cycle == 4'd3) begin
      previous_used  <= current_used;
      previous_index <= current_index;
      current_used   <= issue;
      current_index  <= sample_node[4:1];
      current_fresh  <= !touched[sample_node[4:1]];
      if (issue) begin
        touched[sample_node[4:1]] <= 1'b1;
      end
    end
  end

  // lane additions, decoded a cycle ahead of the frame cycle they serve
  logic [3:0] next_cycle;
  logic       next_first;
  logic [1:0] next_select [4];
  logic [1:0] lane_select [4];

  localparam logic [1:0] ADD_NONE = 2'd0;
  localparam logic [1:0] ADD_RE   = 2'd1;
  localparam logic [1:0] ADD_IM   = 2'd2;
  localparam logic [1:0] ADD_ONE  = 2'd3;

  assign next_cycle = (!accumulate || frame_cycle == 4'd8) ? 4'd0 : frame_cycle + 4'd1;
  assign word_used  = current_used;
  assign word_fresh = current_fresh;

  always_comb begin
    next_first = 1'b0;
    for (int i = 0; i < 4; i++) begin
      next_select[i] = ADD_NONE;
    end
    case (next_cycle)
      4'd4: begin
        next_first     = 1'b1;
        next_select[0] = ADD_RE;
        next_select[3] = ADD_ONE;
      end
      4'd5: begin
        next_select[1] = ADD_RE;
      end
      4'd6: begin
        next_select[2] = ADD_RE;
      end
      4'd7, 4'd0, 4'd2: begin
        next_first     = 1'b1;
        next_select[0] = ADD_RE;
        next_select[1] = ADD_IM;
      end
      4'd8, 4'd1, 4'd3: begin
        next_select[2] = ADD_RE;
        next_select[3] = ADD_IM;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    word_first  <= next_first;
    lane_select <= next_select;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (lane_select[i])
        ADD_RE:  addend[i] = 64'(res_re);
        ADD_IM:  addend[i] = 64'(res_im);
        ADD_ONE: addend[i] = 64'sd1;
        default: addend[i] = 64'sd0;
      endcase
    end
  end

  // node step
  logic [5:0]         node_step;
  logic               node_busy;
  logic [3:0]         node_index;
  logic [33:0]        diagonal_sum;
  logic               kept;
  logic [5:0]         norm_shift;
  logic [6:0]         max_bits;
  logic [1:0]         shift_lane;
  logic signed [63:0] shift_in;
  logic signed [63:0] shifted;
  logic signed [16:0] shifted17;
  logic signed [21:0] shifted22;
  logic [15:0]        diag [3];
  logic signed [17:0] coupling [3][2];
  logic signed [23:0] right [3][2];
  logic [20:0]        loaded [3];
  logic [36:0]        pair_product;
  logic [2:0]         dependent;
  logic [2:0]         held;
  logic               source_one;
  logic [1:0]         source_two;
  logic [16:0]        load_value;

  assign load_value = (loading == 16'd0) ? 17'd1 : {1'b0, loading};

  // ties: the pairs inside the tied group, its members and the branch that carries it
  logic [2:0]         tie_pairs;
  logic [2:0]         tie_members;
  logic [1:0]         tie_branch;
  logic [2:0]         tied_pairs;
  logic [2:0]         tied_members;
  logic               tied_any;
  logic               tied_single;
  logic [1:0]         tied_branch;

  always_comb begin
    tie_pairs = dependent;
    if (dependent == 3'b011 || dependent == 3'b101 || dependent == 3'b110 || dependent == 3'b111) begin
      tie_pairs = 3'b111;
    end
    tie_members[0] = tie_pairs[0] || tie_pairs[1];
    tie_members[1] = tie_pairs[0] || tie_pairs[2];
    tie_members[2] = tie_pairs[1] || tie_pairs[2];
    tie_branch     = tie_members[0] ? 2'd0 : 2'd1;
  end

  // Tied sums take one term a step through one adder: the diagonal in steps 19
  // to 24, the right-hand side in 25 to 30, and with one dependent pair the
  // coupling to the third branch in 31 to 34, which goes to slot 1 for pair 01
  // (A02 + A12) and to slot 0 otherwise (A01 + conj(A12) or A01 + A02).
  logic               tie_start;
  logic               tie_negate;
  logic signed [23:0] tie_term;
  logic signed [23:0] tie_sum;
  logic signed [23:0] tie_next;

  always_comb begin
    tie_start  = node_step == 6'd19 || node_step == 6'd25 || node_step == 6'd28 || node_step == 6'd31 || node_step == 6'd33;
    tie_negate = node_step == 6'd34 && tied_pairs[1];
    case (node_step)
      6'd19:   tie_term = tied_members[0] ? 24'(diag[0]) : '0;
      6'd20:   tie_term = tied_members[1] ? 24'(diag[1]) : '0;
      6'd21:   tie_term = tied_members[2] ? 24'(diag[2]) : '0;
      6'd22:   tie_term = tied_pairs[0] ? 24'(coupling[0][0]) <<< 1 : '0;
      6'd23:   tie_term = tied_pairs[1] ? 24'(coupling[1][0]) <<< 1 : '0;
      6'd24:   tie_term = tied_pairs[2] ? 24'(coupling[2][0]) <<< 1 : '0;
      6'd25:   tie_term = tied_members[0] ? right[0][0] : '0;
      6'd26:   tie_term = tied_members[1] ? right[1][0] : '0;
      6'd27:   tie_term = tied_members[2] ? right[2][0] : '0;
      6'd28:   tie_term = tied_members[0] ? right[0][1] : '0;
      6'd29:   tie_term = tied_members[1] ? right[1][1] : '0;
      6'd30:   tie_term = tied_members[2] ? right[2][1] : '0;
      6'd31:   tie_term = 24'(tied_pairs[0] ? coupling[1][0] : coupling[0][0]);
      6'd32:   tie_term = 24'(tied_pairs[2] ? coupling[1][0] : coupling[2][0]);
      6'd33:   tie_term = 24'(tied_pairs[0] ? coupling[1][1] : coupling[0][1]);
      6'd34:   tie_term = 24'(tied_pairs[2] ? coupling[1][1] : coupling[2][1]);
      default: tie_term = '0;
    endcase
    tie_next = (tie_start ? 24'sd0 : tie_sum) + (tie_negate ? ~tie_term : tie_term) + 24'(tie_negate);
  end

  // loaded diagonals, written in step 25 when the summed diagonal is complete
  logic [19:0] diagonal [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      diagonal[b] = 20'(diag[b]);
      if (tied_any && tied_branch == 2'(b)) begin
        diagonal[b] = (tie_sum < 0) ? 20'd0 : 20'(tie_sum);
      end
      loaded[b] = 21'(diagonal[b]) + 21'(load_value);
    end
  end

  function automatic logic [6:0] bit_length(input logic [63:0] value);
    bit_length = '0;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        bit_length = 7'(i + 1);
      end
    end
  endfunction

  function automatic logic [31:0] clip(input logic [63:0] value);
    clip = (value[63:32] != '0) ? '1 : value[31:0];
  endfunction

  function automatic logic signed [63:0] saturate(input logic signed [63:0] value, input int width);
    logic signed [63:0] high;
    logic signed [63:0] low;
    high = (64'sd1 <<< (width - 1)) - 64'sd1;
    low  = -(64'sd1 <<< (width - 1));
    saturate = (value > high) ? high : (value < low) ? low : value;
  endfunction

  always_comb begin
    case (node_step)
      6'd4, 6'd5, 6'd6:           shift_lane = 2'(node_step - 6'd4);
      6'd7, 6'd8, 6'd9, 6'd10:    shift_lane = 2'(node_step - 6'd7);
      6'd11, 6'd12, 6'd13, 6'd14: shift_lane = 2'(node_step - 6'd11);
      default:                    shift_lane = 2'(node_step - 6'd15);
    endcase
    shift_in = lane[shift_lane];
    shifted   = shift_in >>> norm_shift;
    shifted17 = 17'(saturate(shifted, 17));
    shifted22 = 22'(saturate(shifted, 22));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      node_busy <= 1'b0;
      node_done <= 1'b0;
      node_step <= '0;
      node_index <= '0;
    end else begin
      node_done <= 1'b0;
      if (node_start && !node_busy) begin
        node_busy  <= 1'b1;
        node_step  <= '0;
        node_index <= '0;
      end else if (node_busy) begin
        if (node_step == 6'd35) begin
          node_step  <= '0;
          node_index <= node_index + 4'd1;
          if (node_index == 4'd15) begin
            node_busy <= 1'b0;
            node_done <= 1'b1;
          end
        end else begin
          node_step <= node_step + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_busy) begin
      case (node_step)
        6'd2: begin
          // The diagonals are never negative, so their OR has the bit length of
          // their largest, and one of 2^32 or more puts the sum above any floor.
          diagonal_sum <= 34'(clip(lane[0])) + 34'(clip(lane[1])) + 34'(clip(lane[2]));
          max_bits     <= bit_length(lane[0] | lane[1] | lane[2]);
        end
        6'd3: begin
          kept       <= lane[3] < 64'(count_min) || (diagonal_sum >> 16) < 34'(energy_floor);
          norm_shift <= (max_bits > 7'd16) ? 6'(max_bits - 7'd16) : 6'd0;
        end
        6'd4:  diag[0] <= shifted[15:0];
        6'd5:  diag[1] <= shifted[15:0];
        6'd6:  diag[2] <= shifted[15:0];
        6'd7:  coupling[0][0] <= 18'(shifted17);
        6'd8:  coupling[0][1] <= 18'(shifted17);
        6'd9:  coupling[1][0] <= 18'(shifted17);
        6'd10: coupling[1][1] <= 18'(shifted17);
        6'd11: coupling[2][0] <= 18'(shifted17);
        6'd12: coupling[2][1] <= 18'(shifted17);
        6'd13: right[0][0] <= 24'(shifted22);
        6'd14: right[0][1] <= 24'(shifted22);
        6'd15: right[1][0] <= 24'(shifted22);
        6'd16: right[1][1] <= 24'(shifted22);
        6'd17: right[2][0] <= 24'(shifted22);
        6'd18: right[2][1] <= 24'(shifted22);
        default: begin
        end
      endcase
      if (node_step == 6'd18) begin
        held[0]      <= kept;
        held[1]      <= kept || tie_members[1] && tie_branch != 2'd1;
        held[2]      <= kept || tie_members[2];
        source_one   <= !(tie_members[1] && tie_branch != 2'd1);
        source_two   <= tie_members[2] ? tie_branch : 2'd2;
        tied_pairs   <= tie_pairs;
        tied_members <= tie_members;
        tied_any     <= dependent != 3'b000;
        tied_single  <= dependent == 3'b001 || dependent == 3'b010 || dependent == 3'b100;
        tied_branch  <= tie_branch;
      end

      // tied branches: the carrying branch takes the values of the summed regressor
      if (node_step >= 6'd19 && node_step <= 6'd34) begin
        tie_sum <= tie_next;
      end
      if (tied_any && node_step == 6'd27) begin
        right[tied_branch][0] <= tie_next;
      end
      if (tied_any && node_step == 6'd30) begin
        right[tied_branch][1] <= tie_next;
      end
      if (tied_single && node_step == 6'd32) begin
        coupling[tied_pairs[0] ? 1 : 0][0] <= 18'(tie_next);
      end
      if (tied_single && node_step == 6'd34) begin
        coupling[tied_pairs[0] ? 1 : 0][1] <= 18'(tie_next);
      end
    end
  end

  // dependence products
  logic               dep_issue;
  logic [2:0]         dep_kind;
  logic signed [17:0] dep_a_re;
  logic signed [17:0] dep_a_im;
  logic signed [17:0] dep_b_re;
  logic signed [17:0] dep_b_im;

  always_comb begin
    dep_issue = node_busy;
    dep_kind  = 3'd0;
    dep_a_re  = '0;
    dep_a_im  = '0;
    dep_b_re  = '0;
    dep_b_im  = '0;
    case (node_step)
      6'd7: begin
        dep_kind = 3'd1;
        dep_a_re = {2'd0, diag[0]};
        dep_b_re = {2'd0, diag[1]};
      end
      6'd9: begin
        dep_kind = 3'd4;
        dep_a_re = 18'(coupling[0][0]);
        dep_a_im = 18'(coupling[0][1]);
      end
      6'd10: begin
        dep_kind = 3'd2;
        dep_a_re = {2'd0, diag[0]};
        dep_b_re = {2'd0, diag[2]};
      end
      6'd11: begin
        dep_kind = 3'd5;
        dep_a_re = 18'(coupling[1][0]);
        dep_a_im = 18'(coupling[1][1]);
      end
      6'd12: begin
        dep_kind = 3'd3;
        dep_a_re = {2'd0, diag[1]};
        dep_b_re = {2'd0, diag[2]};
      end
      6'd13: begin
        dep_kind = 3'd6;
        dep_a_re = 18'(coupling[2][0]);
        dep_a_im = 18'(coupling[2][1]);
      end
      default: begin
        dep_issue = 1'b0;
      end
    endcase
    if (dep_kind >= 3'd4) begin
      dep_b_re = dep_a_re;
      dep_b_im = dep_a_im;
    end
  end

  logic [2:0] dep_kind_pipe [4];

  always_ff @(posedge clk) begin
    dep_kind_pipe[0] <= dep_issue ? dep_kind : 3'd0;
    for (int i = 1; i < 4; i++) begin
      dep_kind_pipe[i] <= dep_kind_pipe[i - 1];
    end
    // a pair's diagonal product arrives just before its coupling square
    if (dep_kind_pipe[3] >= 3'd1 && dep_kind_pipe[3] <= 3'd3) begin
      pair_product <= res_re[36:0];
    end
    if (dep_kind_pipe[3] >= 3'd4) begin
      dependent[2'(dep_kind_pipe[3] - 3'd4)] <= dep_shift != 4'd0 && pair_product != '0 &&
                                            res_re[36:0] >= pair_product - (pair_product >> dep_shift);
    end
  end

  logic [255:0] solve_word;
  logic [255:0] correction_word;

  always_comb begin
    solve_word = '0;
    for (int pair = 0; pair < 3; pair++) begin
      solve_word[36*pair +: 18]      = coupling[pair][0];
      solve_word[36*pair + 18 +: 18] = coupling[pair][1];
    end
    for (int b = 0; b < 3; b++) begin
      solve_word[108 + 48*b +: 24]      = right[b][0];
      solve_word[108 + 48*b + 24 +: 24] = right[b][1];
      solve_word[252 + b]               = held[b];
    end
    correction_word = '0;
    for (int b = 0; b < 3; b++) begin
      correction_word[22*b +: 21] = loaded[b];
    end
    correction_word[162]      = source_one;
    correction_word[163 +: 2] = source_two;
  end

  // Gauss-Seidel steps
  logic        sweep_busy;
  logic [9:0]  sweep_step;
  logic [9:0]  sweep_last;
  logic [1:0]  sweep_slot;
  logic        sweep_issue;
  logic [1:0]  step_branch;
  logic [3:0]  step_node;
  logic [1:0]  drain;
  logic        step_live [3];

  // step fields taken from the solve word
  logic signed [17:0] pick_re [2];
  logic signed [17:0] pick_im [2];
  logic               pick_conj [2];
  logic signed [23:0] pick_right [2];
  logic               pick_held;
  logic [1:0]         pick_first;
  logic [1:0]         pick_second;

  logic signed [17:0] stage_re [2];
  logic signed [17:0] stage_im [2];
  logic               stage_conj [2];
  logic signed [23:0] stage_right [2][2];
  logic [1:0]         stage_second;
  logic               held_pending;
  logic signed [15:0] delta_second [2];
  logic [21:0]        recip_now;
  logic [21:0]        recip_pipe [2];
  logic [1:0]         carry_branch [3];
  logic [3:0]         carry_node [3];
  logic               carry_held [3];

  logic signed [36:0] first_product [2];
  logic signed [38:0] residual [2];
  logic [4:0]         residual_bits;
  logic signed [15:0] residual_scaled [2];
  logic signed [15:0] correction [2];

  assign sweep_last = 10'(sweeps) * 10'd48;

  // pairs 0, 1 and 2 are (0, 1), (0, 2) and (1, 2); branch b couples to c1 then c2
  logic [1:0] pick_pair [2];

  always_comb begin
    case (step_branch)
      2'd0: begin
        pick_first   = 2'd1;
        pick_second  = 2'd2;
        pick_pair[0] = 2'd0;
        pick_pair[1] = 2'd1;
        pick_conj[0] = 1'b0;
        pick_conj[1] = 1'b0;
      end
      2'd1: begin
        pick_first   = 2'd0;
        pick_second  = 2'd2;
        pick_pair[0] = 2'd0;
        pick_pair[1] = 2'd2;
        pick_conj[0] = 1'b1;
        pick_conj[1] = 1'b0;
      end
      default: begin
        pick_first   = 2'd0;
        pick_second  = 2'd1;
        pick_pair[0] = 2'd1;
        pick_pair[1] = 2'd2;
        pick_conj[0] = 1'b1;
        pick_conj[1] = 1'b1;
      end
    endcase
    for (int i = 0; i < 2; i++) begin
      case (pick_pair[i])
        2'd0: begin
          pick_re[i] = ram_rdata[17:0];
          pick_im[i] = ram_rdata[35:18];
        end
        2'd1: begin
          pick_re[i] = ram_rdata[53:36];
          pick_im[i] = ram_rdata[71:54];
        end
        default: begin
          pick_re[i] = ram_rdata[89:72];
          pick_im[i] = ram_rdata[107:90];
        end
      endcase
    end
    case (step_branch)
      2'd0: begin
        pick_right[0] = ram_rdata[131:108];
        pick_right[1] = ram_rdata[155:132];
        pick_held     = ram_rdata[252];
      end
      2'd1: begin
        pick_right[0] = ram_rdata[179:156];
        pick_right[1] = ram_rdata[203:180];
        pick_held     = ram_rdata[253];
      end
      default: begin
        pick_right[0] = ram_rdata[227:204];
        pick_right[1] = ram_rdata[251:228];
        pick_held     = ram_rdata[254];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sweep_busy  <= 1'b0;
      sweep_done  <= 1'b0;
      sweep_issue <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        step_live[i] <= 1'b0;
      end
    end else begin
      sweep_done <= 1'b0;
      if (sweep_start && !sweep_busy) begin
        sweep_busy  <= 1'b1;
        sweep_issue <= sweeps != 4'd0;
        sweep_step  <= '0;
        sweep_slot  <= '0;
        step_branch <= '0;
        step_node   <= '0;
        drain       <= '0;
      end else if (sweep_busy) begin
        sweep_slot <= sweep_slot + 2'd1;
        if (sweep_slot == 2'd3) begin
          step_live[0] <= sweep_issue;
          step_live[1] <= step_live[0];
          step_live[2] <= step_live[1];
          if (sweep_issue) begin
            sweep_step <= sweep_step + 10'd1;
            step_node  <= step_node + 4'd1;
            if (step_node == 4'd15) begin
              step_branch <= (step_branch == 2'd2) ? 2'd0 : step_branch + 2'd1;
            end
            if (sweep_step == sweep_last - 10'd1) begin
              sweep_issue <= 1'b0;
            end
          end else begin
            drain <= drain + 2'd1;
            if (drain == 2'd2) begin
              sweep_busy <= 1'b0;
              sweep_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  // step operands
  always_ff @(posedge clk) begin
    if (sweep_busy && sweep_slot == 2'd1) begin
      for (int i = 0; i < 2; i++) begin
        stage_re[i]   <= pick_re[i];
        stage_im[i]   <= pick_im[i];
        stage_conj[i] <= pick_conj[i];
      end
      stage_right[0] <= pick_right;
      stage_right[1] <= stage_right[0];
      stage_second   <= pick_second;
      held_pending   <= pick_held;
    end
    if (sweep_busy && sweep_slot == 2'd2) begin
      delta_second[0] <= ram_rdata[66 + 32*((stage_second == 2'd3) ? 2 : int'(stage_second)) +: 16];
      delta_second[1] <= ram_rdata[82 + 32*((stage_second == 2'd3) ? 2 : int'(stage_second)) +: 16];
      recip_now       <= ram_rdata[22*((step_branch == 2'd3) ? 2 : int'(step_branch)) +: 22];
    end
    if (sweep_busy && sweep_slot == 2'd3) begin
      recip_pipe[0]   <= recip_now;
      recip_pipe[1]   <= recip_pipe[0];
      carry_branch[0] <= step_branch;
      carry_node[0]   <= step_node;
      carry_held[0]   <= held_pending;
      for (int i = 1; i < 3; i++) begin
        carry_branch[i] <= carry_branch[i - 1];
        carry_node[i]   <= carry_node[i - 1];
        carry_held[i]   <= carry_held[i - 1];
      end
    end
  end

  // step products
  logic [1:0]         gs_kind;
  logic signed [17:0] gs_a_re;
  logic signed [17:0] gs_a_im;
  logic signed [17:0] gs_b_re;
  logic signed [17:0] gs_b_im;
  logic               gs_conj;
  logic               gs_issue;
  logic [1:0]         gs_kind_pipe [4];

  always_comb begin
    gs_issue = 1'b0;
    gs_kind  = 2'd0;
    gs_conj  = 1'b0;
    gs_a_re  = '0;
    gs_a_im  = '0;
    gs_b_re  = '0;
    gs_b_im  = '0;
    if (sweep_busy) begin
      case (sweep_slot)
        2'd2: begin
          gs_issue = sweep_issue;
          gs_kind  = 2'd1;
          gs_conj  = stage_conj[0];
          gs_a_re  = 18'(stage_re[0]);
          gs_a_im  = 18'(stage_im[0]);
          gs_b_re  = 18'(signed'(ram_rdata[66 + 32*int'(pick_first) +: 16]));
          gs_b_im  = 18'(signed'(ram_rdata[82 + 32*int'(pick_first) +: 16]));
        end
        2'd3: begin
          gs_issue = sweep_issue;
          gs_kind  = 2'd2;
          gs_conj  = stage_conj[1];
          gs_a_re  = 18'(stage_re[1]);
          gs_a_im  = 18'(stage_im[1]);
          gs_b_re  = 18'(delta_second[0]);
          gs_b_im  = 18'(delta_second[1]);
        end
        2'd1: begin
          gs_issue = step_live[1];
          gs_kind  = 2'd3;
          gs_a_re  = {1'b0, recip_pipe[1][16:0]};
          gs_b_re  = 18'(residual_scaled[0]);
          gs_b_im  = 18'(residual_scaled[1]);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    gs_kind_pipe[0] <= gs_issue ? gs_kind : 2'd0;
    for (int i = 1; i < 4; i++) begin
      gs_kind_pipe[i] <= gs_kind_pipe[i - 1];
    end
    if (gs_kind_pipe[3] == 2'd1) begin
      first_product[0] <= res_re;
      first_product[1] <= res_im;
    end
    if (gs_kind_pipe[3] == 2'd2) begin
      residual[0]   <= (39'(stage_right[1][0]) <<< 14) - 39'(first_product[0]) - 39'(res_re);
      residual[1]   <= (39'(stage_right[1][1]) <<< 14) - 39'(first_product[1]) - 39'(res_im);
      residual_bits <= recip_pipe[0][21:17];
    end
    if (sweep_busy && sweep_slot == 2'd0) begin
      residual_scaled[0] <= 16'(saturate(64'(residual[0] >>> residual_bits), 16));
      residual_scaled[1] <= 16'(saturate(64'(residual[1] >>> residual_bits), 16));
    end
    if (gs_kind_pipe[3] == 2'd3) begin
      correction[0] <= carry_held[2] ? 16'sd0 : 16'(saturate(64'(res_re >>> 15), 16));
      correction[1] <= carry_held[2] ? 16'sd0 : 16'(saturate(64'(res_im >>> 15), 16));
    end
  end

  // the corrections word is read again just before its write, so the other
  // branches' corrections need no copy along the pipeline
  logic [164:0] written_word;

  always_comb begin
    written_word = ram_rdata[164:0];
    // Constant part selects only. Yosys turns a write at a variable offset into
    // a part select that starts below bit 0, and Verilator reads that as zero.
    case (carry_branch[2])
      2'd0: begin
        written_word[81:66] = correction[0];
        written_word[97:82] = correction[1];
      end
      2'd1: begin
        written_word[113:98]  = correction[0];
        written_word[129:114] = correction[1];
      end
      default: begin
        written_word[145:130] = correction[0];
        written_word[161:146] = correction[1];
      end
    endcase
  end

  // memory port
  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = outer_addr;
    ram_wdata = outer_wdata;
    if (accumulate) begin
      ram_wdata = {lane[3], lane[2], lane[1], lane[0]};
      case (frame_cycle)
        4'd0: begin
          ram_ce   = current_used;
          ram_we   = 1'b1;
          ram_addr = {current_index, 2'd1};
        end
        4'd1: begin
          ram_ce   = current_used;
          ram_addr = {current_index, 2'd3};
        end
        4'd2: begin
          ram_ce   = current_used;
          ram_we   = 1'b1;
          ram_addr = {current_index, 2'd2};
        end
        4'd3: begin
          ram_ce   = issue;
          ram_addr = {sample_node[4:1], 2'd0};
        end
        4'd4: begin
          ram_ce   = previous_used;
          ram_we   = 1'b1;
          ram_addr = {previous_index, 2'd3};
        end
        4'd6: begin
          ram_ce   = current_used;
          ram_addr = {current_index, 2'd1};
        end
        4'd7: begin
          ram_ce   = current_used;
          ram_we   = 1'b1;
          ram_addr = {current_index, 2'd0};
        end
        4'd8: begin
          ram_ce   = current_used;
          ram_addr = {current_index, 2'd2};
        end
        default: begin
        end
      endcase
    end else if (node_busy) begin
      ram_addr = {node_index, 2'd0};
      case (node_step)
        6'd0: begin
          ram_ce = 1'b1;
        end
        6'd5: begin
          ram_ce   = 1'b1;
          ram_addr = {node_index, 2'd1};
        end
        6'd9: begin
          ram_ce   = 1'b1;
          ram_addr = {node_index, 2'd2};
        end
        6'd13: begin
          ram_ce   = 1'b1;
          ram_addr = {node_index, 2'd3};
        end
        6'd25: begin
          ram_ce    = 1'b1;
          ram_we    = 1'b1;
          ram_addr  = {node_index, 2'd1};
          ram_wdata = correction_word;
        end
        6'd35: begin
          ram_ce    = 1'b1;
          ram_we    = 1'b1;
          ram_wdata = solve_word;
        end
        default: begin
        end
      endcase
    end else if (sweep_busy) begin
      case (sweep_slot)
        2'd0: begin
          ram_ce   = sweep_issue;
          ram_addr = {step_node, 2'd0};
        end
        2'd1: begin
          ram_ce   = sweep_issue;
          ram_addr = {step_node, 2'd1};
        end
        2'd2: begin
          ram_ce   = step_live[2];
          ram_addr = {carry_node[2], 2'd1};
        end
        default: begin
          ram_ce    = step_live[2];
          ram_we    = 1'b1;
          ram_addr  = {carry_node[2], 2'd1};
          ram_wdata = {91'd0, written_word};
        end
      endcase
    end else begin
      ram_ce = outer_en;
      ram_we = outer_we;
    end
  end

  // sum register, also the node step's holding register
  logic lane_first;
  logic lane_zero;

  always_comb begin
    lane_first = 1'b0;
    lane_zero  = 1'b0;
    if (accumulate) begin
      lane_first = word_first;
      lane_zero  = word_fresh;
    end else if (node_busy) begin
      lane_first = node_step == 6'd1 || node_step == 6'd6 || node_step == 6'd10 || node_step == 6'd14;
      lane_zero  = !touched[node_index];
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate && word_used) begin
      for (int i = 0; i < 4; i++) begin
        if (word_first) begin
          lane[i] <= (word_fresh ? 64'sd0 : read_lane[i]) + addend[i];
        end else if (lane_select[i] != ADD_NONE) begin
          lane[i] <= lane[i] + addend[i];
        end
      end
    end else if (node_busy && lane_first) begin
      for (int i = 0; i < 4; i++) begin
        lane[i] <= lane_zero ? 64'sd0 : read_lane[i];
      end
    end
  end

  // weighted regressor, its branch decoded a cycle ahead
  logic [1:0]         weighted_branch;
  logic signed [22:0] weighted_full [2];
  logic signed [17:0] weighted_re;
  logic signed [17:0] weighted_im;

  always_ff @(posedge clk) begin
    case (next_cycle)
      4'd1, 4'd5, 4'd7: weighted_branch <= 2'd1;
      4'd2, 4'd8:       weighted_branch <= 2'd2;
      default:          weighted_branch <= 2'd0;
    endcase
  end

  always_comb begin
    for (int z = 0; z < 2; z++) begin
      case (weighted_branch)
        2'd0:    weighted_full[z] = sample_u[0][z] * $signed({1'b0, sample_weight});
        2'd1:    weighted_full[z] = sample_u[1][z] * $signed({1'b0, sample_weight});
        default: weighted_full[z] = sample_u[2][z] * $signed({1'b0, sample_weight});
      endcase
    end
    weighted_re = 18'(weighted_full[0] >>> 3);
    weighted_im = 18'(weighted_full[1] >>> 3);
  end

  // multiply unit requests
  always_comb begin
    mac_valid = 1'b0;
    mac_tag   = '0;
    mac_conj  = 1'b1;
    mac_a_re  = '0;
    mac_a_im  = '0;
    mac_b_re  = '0;
    mac_b_im  = '0;
    if (accumulate) begin
      automatic int right_side = 0;
      case (frame_cycle)
        4'd0:             right_side = 0;
        4'd1, 4'd3:       right_side = 1;
        4'd2, 4'd4, 4'd5: right_side = 2;
        default:          right_side = 3;
      endcase
      mac_valid = issue;
      mac_a_re  = weighted_re;
      mac_a_im  = weighted_im;
      case (right_side)
        0: begin
          mac_b_re = 18'(sample_u[0][0]);
          mac_b_im = 18'(sample_u[0][1]);
        end
        1: begin
          mac_b_re = 18'(sample_u[1][0]);
          mac_b_im = 18'(sample_u[1][1]);
        end
        2: begin
          mac_b_re = 18'(sample_u[2][0]);
          mac_b_im = 18'(sample_u[2][1]);
        end
        default: begin
          mac_b_re = 18'(sample_e[0]);
          mac_b_im = 18'(sample_e[1]);
        end
      endcase
    end else if (node_busy) begin
      mac_valid = dep_issue;
      mac_conj  = 1'b1;
      mac_a_re  = dep_a_re;
      mac_a_im  = dep_a_im;
      mac_b_re  = dep_b_re;
      mac_b_im  = dep_b_im;
    end else if (sweep_busy) begin
      mac_valid = gs_issue;
      mac_conj  = gs_conj;
      mac_a_re  = gs_a_re;
      mac_a_im  = gs_a_im;
      mac_b_re  = gs_b_re;
      mac_b_im  = gs_b_im;
    end
  end

  logic [15:0] kept_flags;

  assign node_kept = kept_flags;

  always_ff @(posedge clk) begin
    if (node_busy && node_step == 6'd18) begin
      kept_flags[node_index] <= kept;
    end
  end

endmodule
