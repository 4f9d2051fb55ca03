module dse_solver #(
  parameter int MAC_COUNT = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         active_bank,
  input  logic [5:0]   lag_nominal,
  input  logic [3:0]   sweeps,
  input  logic [15:0]  loading,
  input  logic [15:0]  energy_floor,
  input  logic [9:0]   count_min,
  input  logic [15:0]  ref_floor,
  input  logic [15:0]  target_i,
  input  logic [15:0]  target_q,
  input  logic [3:0]   dep_shift,
  input  logic [511:0] rw,
  input  logic [63:0]  pk1_coef,
  input  logic [63:0]  pk2_coef,
  output logic         busy,
  output logic         done,
  output logic         skipped,
  output logic         swap_request,
  output logic [15:0]  update_cycles,
  output logic         ref_rd_en,
  output logic [7:0]   ref_rd_addr,
  input  logic [63:0]  ref_rd_data,
  output logic         obs0_rd_en,
  output logic [6:0]   obs0_rd_addr,
  input  logic [63:0]  obs0_rd_data,
  output logic         obs1_rd_en,
  output logic [6:0]   obs1_rd_addr,
  input  logic [63:0]  obs1_rd_data,
  output logic         car_wr_en,
  output logic [5:0]   car_wr_addr,
  output logic [63:0]  car_wr_data,
  output logic         pk1_wr_en,
  output logic [5:0]   pk1_wr_addr,
  output logic [63:0]  pk1_wr_data,
  output logic         pk2_wr_en,
  output logic [5:0]   pk2_wr_addr,
  output logic [63:0]  pk2_wr_data,
  input  logic         copy_wr_valid,
  input  logic [1:0]   copy_wr_table,
  input  logic         copy_wr_bank,
  input  logic [4:0]   copy_wr_node,
  input  logic [31:0]  copy_wr_gain
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    ACCUMULATE,
    NODES,
    RECIPROCALS,
    SWEEPS,
    WRITE
  } phase_t;

  phase_t phase;

  logic cancel;
  logic start;
  logic unit_rst_n;

  assign cancel     = busy && abort;
  assign start      = update_start && !busy && !abort;
  assign unit_rst_n = rst_n && !cancel;

  // latched parameters
  logic        bank_active;
  logic [5:0]  lag_q;
  logic [3:0]  sweeps_q;
  logic [15:0] loading_q;
  logic [15:0] energy_floor_q;
  logic [9:0]  count_min_q;
  logic [15:0] ref_floor_q;
  logic signed [15:0] target_i_q;
  logic signed [15:0] target_q_q;
  logic [3:0]  dep_shift_q;
  logic [15:0] rw_q [32];
  logic signed [15:0] pk1_q [4];
  logic signed [15:0] pk2_q [4];

  always_ff @(posedge clk) begin
    if (start) begin
      bank_active    <= active_bank;
      lag_q          <= lag_nominal;
      sweeps_q       <= sweeps;
      loading_q      <= loading;
      energy_floor_q <= energy_floor;
      count_min_q    <= count_min;
      ref_floor_q    <= ref_floor;
      target_i_q     <= target_i;
      target_q_q     <= target_q;
      dep_shift_q    <= dep_shift;
      for (int k = 0; k < 32; k++) begin
        rw_q[k] <= rw[16*k +: 16];
      end
      for (int j = 0; j < 4; j++) begin
        pk1_q[j] <= pk1_coef[16*j +: 16];
        pk2_q[j] <= pk2_coef[16*j +: 16];
      end
    end
  end

  // multiply units and divider
  logic               mac_valid [3];
  logic [9:0]         mac_tag [3];
  logic               mac_conj [3];
  logic signed [17:0] mac_a_re [3];
  logic signed [17:0] mac_a_im [3];
  logic signed [17:0] mac_b_re [3];
  logic signed [17:0] mac_b_im [3];
  logic               res_valid [3];
  logic [9:0]         res_tag [3];
  logic signed [36:0] res_re [3];
  logic signed [36:0] res_im [3];

  dse_cmac #(.TAG_WIDTH(10)) u_cmac0 (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .in_valid  (mac_valid[0]),
    .in_tag    (mac_tag[0]),
    .conj_a    (mac_conj[0]),
    .a_re      (mac_a_re[0]),
    .a_im      (mac_a_im[0]),
    .b_re      (mac_b_re[0]),
    .b_im      (mac_b_im[0]),
    .out_valid (res_valid[0]),
    .out_tag   (res_tag[0]),
    .p_re      (res_re[0]),
    .p_im      (res_im[0])
  );

  dse_cmac #(.TAG_WIDTH(10)) u_cmac1 (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .in_valid  (mac_valid[1]),
    .in_tag    (mac_tag[1]),
    .conj_a    (mac_conj[1]),
    .a_re      (mac_a_re[1]),
    .a_im      (mac_a_im[1]),
    .b_re      (mac_b_re[1]),
    .b_im      (mac_b_im[1]),
    .out_valid (res_valid[1]),
    .out_tag   (res_tag[1]),
    .p_re      (res_re[1]),
    .p_im      (res_im[1])
  );

  if (MAC_COUNT >= 3) begin : g_third
    dse_cmac #(.TAG_WIDTH(10)) u_cmac2 (
      .clk       (clk),
      .rst_n     (unit_rst_n),
      .in_valid  (mac_valid[2]),
      .in_tag    (mac_tag[2]),
      .conj_a    (mac_conj[2]),
      .a_re      (mac_a_re[2]),
      .a_im      (mac_a_im[2]),
      .b_re      (mac_b_re[2]),
      .b_im      (mac_b_im[2]),
      .out_valid (res_valid[2]),
      .out_tag   (res_tag[2]),
      .p_re      (res_re[2]),
      .p_im      (res_im[2])
    );
  end else begin : g_two
    assign res_valid[2] = 1'b0;
    assign res_tag[2]   = '0;
    assign res_re[2]    = '0;
    assign res_im[2]    = '0;
  end

  logic        div_start;
  logic [63:0] div_numerator;
  logic [47:0] div_denominator;
  logic [5:0]  div_width;
  logic        div_busy;
  logic        div_done;
  logic [31:0] div_quotient;

  dse_divider u_divider (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .start       (div_start),
    .numerator   (div_numerator),
    .denominator (div_denominator),
    .width       (div_width),
    .busy        (div_busy),
    .done        (div_done),
    .quotient    (div_quotient)
  );

  // lag search, fractional lag and interpolator
  logic               lag_mac_valid [3];
  logic [9:0]         lag_mac_tag [3];
  logic               lag_mac_conj [3];
  logic signed [17:0] lag_mac_a_re [3];
  logic signed [17:0] lag_mac_a_im [3];
  logic signed [17:0] lag_mac_b_re [3];
  logic signed [17:0] lag_mac_b_im [3];
  logic               lag_div_start;
  logic [63:0]        lag_div_numerator;
  logic [47:0]        lag_div_denominator;
  logic [5:0]         lag_div_width;
  logic               lag_ref_en;
  logic [7:0]         lag_ref_addr;
  logic               lag_obs0_en;
  logic               lag_obs1_en;
  logic [6:0]         lag_obs_addr;
  logic               lag_done;
  logic               lag_skip;
  logic signed [7:0]  base;
  logic signed [15:0] interp_coef [4];
  logic [9:0]         first_sample;
  logic [9:0]         last_sample;

  dse_solver_lag #(.MAC_COUNT(MAC_COUNT)) u_lag (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .cancel          (cancel),
    .lag_nominal     (lag_q),
    .ref_floor       (ref_floor_q),
    .ref_rd_en       (lag_ref_en),
    .ref_rd_addr     (lag_ref_addr),
    .ref_rd_data     (ref_rd_data),
    .obs0_rd_en      (lag_obs0_en),
    .obs1_rd_en      (lag_obs1_en),
    .obs_rd_addr     (lag_obs_addr),
    .obs0_rd_data    (obs0_rd_data),
    .obs1_rd_data    (obs1_rd_data),
    .mac_valid       (lag_mac_valid),
    .mac_tag         (lag_mac_tag),
    .mac_conj        (lag_mac_conj),
    .mac_a_re        (lag_mac_a_re),
    .mac_a_im        (lag_mac_a_im),
    .mac_b_re        (lag_mac_b_re),
    .mac_b_im        (lag_mac_b_im),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_re          (res_re),
    .res_im          (res_im),
    .div_start       (lag_div_start),
    .div_numerator   (lag_div_numerator),
    .div_denominator (lag_div_denominator),
    .div_width       (lag_div_width),
    .div_busy        (div_busy),
    .div_done        (div_done),
    .div_quotient    (div_quotient),
    .done            (lag_done),
    .skip            (lag_skip),
    .base            (base),
    .coef            (interp_coef),
    .first_sample    (first_sample),
    .last_sample     (last_sample)
  );

  // accumulation frames
  logic [3:0]  frame_cycle;
  logic [9:0]  frame;
  logic [9:0]  sample_count;
  logic        frame_sample;
  logic        accumulate;

  assign accumulate   = phase == ACCUMULATE;
  assign sample_count = last_sample - first_sample + 10'd1;
  assign frame_sample = frame >= 10'd6 && frame < sample_count + 10'd6;

  always_ff @(posedge clk) begin
    if (phase != ACCUMULATE) begin
      frame_cycle <= '0;
      frame       <= '0;
    end else if (frame_cycle == 4'd8) begin
      frame_cycle <= '0;
      frame       <= frame + 10'd1;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  // regressors
  logic               reg_ref_en;
  logic [7:0]         reg_ref_addr;
  logic               reg_obs0_en;
  logic               reg_obs1_en;
  logic [6:0]         reg_obs_addr;
  logic [4:0]         reg_copy_node;
  logic [31:0]        copy_gain [3];
  logic signed [13:0] sample_u [3][2];
  logic signed [15:0] sample_e [2];
  logic [7:0]         sample_weight_even;
  logic [7:0]         sample_weight_odd;
  logic [4:0]         sample_node_even;
  logic [4:0]         sample_node_odd;
  logic               sample_even_used;
  logic               sample_odd_used;

  dse_solver_regress u_regress (
    .clk              (clk),
    .active           (accumulate),
    .frame_cycle      (frame_cycle),
    .frame            (frame),
    .entry_start      (11'(first_sample) - 11'sd2),
    .obs_start        (10'(10'(first_sample) + 10'(base) - 10'd1)),
    .ref_rd_en        (reg_ref_en),
    .ref_rd_addr      (reg_ref_addr),
    .ref_rd_data      (ref_rd_data),
    .obs0_rd_en       (reg_obs0_en),
    .obs1_rd_en       (reg_obs1_en),
    .obs_rd_addr      (reg_obs_addr),
    .obs0_rd_data     (obs0_rd_data),
    .obs1_rd_data     (obs1_rd_data),
    .copy_node        (reg_copy_node),
    .copy_gain        (copy_gain),
    .target_i         (target_i_q),
    .target_q         (target_q_q),
    .pk1_coef         (pk1_q),
    .pk2_coef         (pk2_q),
    .interp_coef      (interp_coef),
    .sample_u         (sample_u),
    .sample_e         (sample_e),
    .sample_weight_even (sample_weight_even),
    .sample_weight_odd  (sample_weight_odd),
    .sample_node_even (sample_node_even),
    .sample_node_odd  (sample_node_odd),
    .sample_even_used (sample_even_used),
    .sample_odd_used  (sample_odd_used)
  );

  // memory read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_rd_en  <= 1'b0;
      obs0_rd_en <= 1'b0;
      obs1_rd_en <= 1'b0;
    end else begin
      ref_rd_en  <= (phase == SEARCH) ? lag_ref_en : reg_ref_en;
      obs0_rd_en <= (phase == SEARCH) ? lag_obs0_en : reg_obs0_en;
      obs1_rd_en <= (phase == SEARCH) ? lag_obs1_en : reg_obs1_en;
    end
    ref_rd_addr  <= (phase == SEARCH) ? lag_ref_addr : reg_ref_addr;
    obs0_rd_addr <= (phase == SEARCH) ? lag_obs_addr : reg_obs_addr;
    obs1_rd_addr <= (phase == SEARCH) ? lag_obs_addr : reg_obs_addr;
  end

  // accumulator sides
  logic               side_start_nodes;
  logic               side_start_sweeps;
  logic               side_nodes_done [2];
  logic               side_sweeps_done [2];
  logic [15:0]        side_kept [2];
  logic               outer_en [2];
  logic               outer_we;
  logic [5:0]         outer_addr;
  logic [255:0]       outer_wdata;
  logic               side_mac_valid [2];
  logic [9:0]         side_mac_tag [2];
  logic               side_mac_conj [2];
  logic signed [17:0] side_mac_a_re [2];
  logic signed [17:0] side_mac_a_im [2];
  logic signed [17:0] side_mac_b_re [2];
  logic signed [17:0] side_mac_b_im [2];
  logic               ram_ce [2];
  logic               ram_we [2];
  logic [5:0]         ram_addr [2];
  logic [255:0]       ram_wdata [2];
  logic [255:0]       ram_rdata [2];

  dse_solver_side u_side_even (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start || cancel),
    .accumulate   (accumulate),
    .frame_cycle  (frame_cycle),
    .sample_valid (frame_sample),
    .sample_used  (sample_even_used),
    .sample_node  (sample_node_even),
    .sample_weight (sample_weight_even),
    .sample_u     (sample_u),
    .sample_e     (sample_e),
    .node_start   (side_start_nodes),
    .node_done    (side_nodes_done[0]),
    .node_kept    (side_kept[0]),
    .sweep_start  (side_start_sweeps),
    .sweep_done   (side_sweeps_done[0]),
    .count_min    (count_min_q),
    .energy_floor (energy_floor_q),
    .loading      (loading_q),
    .dep_shift    (dep_shift_q),
    .sweeps       (sweeps_q),
    .outer_en     (outer_en[0]),
    .outer_we     (outer_we),
    .outer_addr   (outer_addr),
    .outer_wdata  (outer_wdata),
    .mac_valid    (side_mac_valid[0]),
    .mac_tag      (side_mac_tag[0]),
    .mac_conj     (side_mac_conj[0]),
    .mac_a_re     (side_mac_a_re[0]),
    .mac_a_im     (side_mac_a_im[0]),
    .mac_b_re     (side_mac_b_re[0]),
    .mac_b_im     (side_mac_b_im[0]),
    .res_re       (res_re[0]),
    .res_im       (res_im[0]),
    .ram_ce       (ram_ce[0]),
    .ram_we       (ram_we[0]),
    .ram_addr     (ram_addr[0]),
    .ram_wdata    (ram_wdata[0]),
    .ram_rdata    (ram_rdata[0])
  );

  dse_solver_side u_side_odd (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start || cancel),
    .accumulate   (accumulate),
    .frame_cycle  (frame_cycle),
    .sample_valid (frame_sample),
    .sample_used  (sample_odd_used),
    .sample_node  (sample_node_odd),
    .sample_weight (sample_weight_odd),
    .sample_u     (sample_u),
    .sample_e     (sample_e),
    .node_start   (side_start_nodes),
    .node_done    (side_nodes_done[1]),
    .node_kept    (side_kept[1]),
    .sweep_start  (side_start_sweeps),
    .sweep_done   (side_sweeps_done[1]),
    .count_min    (count_min_q),
    .energy_floor (energy_floor_q),
    .loading      (loading_q),
    .dep_shift    (dep_shift_q),
    .sweeps       (sweeps_q),
    .outer_en     (outer_en[1]),
    .outer_we     (outer_we),
    .outer_addr   (outer_addr),
    .outer_wdata  (outer_wdata),
    .mac_valid    (side_mac_valid[1]),
    .mac_tag      (side_mac_tag[1]),
    .mac_conj     (side_mac_conj[1]),
    .mac_a_re     (side_mac_a_re[1]),
    .mac_a_im     (side_mac_a_im[1]),
    .mac_b_re     (side_mac_b_re[1]),
    .mac_b_im     (side_mac_b_im[1]),
    .res_re       (res_re[1]),
    .res_im       (res_im[1]),
    .ram_ce       (ram_ce[1]),
    .ram_we       (ram_we[1]),
    .ram_addr     (ram_addr[1]),
    .ram_wdata    (ram_wdata[1]),
    .ram_rdata    (ram_rdata[1])
  );

  dse_acc_ram u_acc_even (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  dse_acc_ram u_acc_odd (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // gain copies
  logic        copy_write;
  logic [4:0]  copy_write_node;
  logic [31:0] copy_write_gain [3];
  logic [4:0]  copy_read_node;

  dse_solver_copy u_copy (
    .clk          (clk),
    .solver_write (copy_write),
    .solver_bank  (!bank_active),
    .solver_node  (copy_write_node),
    .solver_gain  (copy_write_gain),
    .config_write (copy_wr_valid),
    .config_table (copy_wr_table),
    .config_bank  (copy_wr_bank),
    .config_node  (copy_wr_node),
    .config_gain  (copy_wr_gain),
    .read_bank    (bank_active),
    .read_node    (copy_read_node),
    .read_gain    (copy_gain)
  );

  // reciprocals of the loaded diagonals, the three branches of a node at once:
  // the carrier's on the shared divider, which is idle here, the peaks' on their own
  logic [5:0]  node;
  logic [4:0]  node_step;
  logic [31:0] kept_all;
  logic        reciprocal_start;
  logic        reciprocal_done;
  logic        peak_done [1:2];
  logic [16:0] reciprocal [3];
  logic [4:0]  reciprocal_bits [3];
  logic [2:0]  tie_source;
  logic [20:0] carrier_value;
  logic [4:0]  carrier_bits;
  logic [20:0] carrier_top;
  logic        carrier_power;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      kept_all[2*j]     = side_kept[0][j];
      kept_all[2*j + 1] = side_kept[1][j];
    end
  end

  assign reciprocal_start = phase == RECIPROCALS && node_step == 5'd1;
  assign carrier_value    = ram_rdata[node[0]][20:0];

  always_comb begin
    carrier_bits = '0;
    carrier_top  = '0;
    for (int i = 0; i < 21; i++) begin
      if (carrier_value[i]) begin
        carrier_bits = 5'(i + 1);
        carrier_top  = 21'd1 << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reciprocal_start) begin
      reciprocal_bits[0] <= carrier_bits;
      carrier_power      <= carrier_value == carrier_top;
    end
  end

  // The shared divider runs with a 16-bit quotient, a width that the lag search
  // uses as well, and so saturates where D is a power of two and the reciprocal
  // 2^16. It ends a cycle before the peaks' dividers, whose end the pass waits for.
  assign reciprocal[0]   = carrier_power ? 17'h10000 : {1'b0, div_quotient[15:0]};
  assign reciprocal_done = peak_done[1];

  for (genvar b = 1; b < 3; b++) begin : g_reciprocal
    dse_reciprocal u_reciprocal (
      .clk      (clk),
      .rst_n    (unit_rst_n),
      .start    (reciprocal_start),
      .value    (ram_rdata[node[0]][22*b +: 21]),
      .done     (peak_done[b]),
      .quotient (reciprocal[b]),
      .bits     (reciprocal_bits[b])
    );
  end

  // gain correction and slopes
  logic signed [15:0] correction [3][2];
  logic signed [15:0] gain_old [3][2];
  logic signed [15:0] gain_new [3][2];
  logic signed [15:0] gain_prev [3][2];
  logic signed [15:0] slope [3][2];
  logic signed [16:0] gain_step [3][2];
  logic signed [16:0] gain_step_next [2];
  logic signed [15:0] rounded [2];
  logic signed [15:0] sloped [2];
  logic [1:0]         result_branch;
  logic [1:0]         slope_branch;

  function automatic logic [1:0] branch_of(input logic [4:0] value);
    branch_of = (value > 5'd2) ? 2'd2 : value[1:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -40'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = 16'(value);
    end
  endfunction

  always_comb begin
    result_branch = branch_of(node_step - 5'd6);
    slope_branch  = branch_of(node_step - 5'd11);
    for (int z = 0; z < 2; z++) begin
      rounded[z] = sat16(40'(gain_old[result_branch][z]) + ((40'(z == 0 ? res_re[0] : res_im[0]) + 40'sd8192) >>> 14));
      gain_step_next[z] = 17'(rounded[z]) - 17'(gain_prev[result_branch][z]);
      sloped[z]  = sat16(40'(z == 0 ? res_re[1] : res_im[1]) >>> 8);
    end
  end

  // sequencer
  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase             <= IDLE;
      busy              <= 1'b0;
      done              <= 1'b0;
      skipped           <= 1'b0;
      swap_request      <= 1'b0;
      update_cycles     <= '0;
      side_start_nodes  <= 1'b0;
      side_start_sweeps <= 1'b0;
      copy_write        <= 1'b0;
      car_wr_en         <= 1'b0;
      pk1_wr_en         <= 1'b0;
      pk2_wr_en         <= 1'b0;
    end else begin
      done              <= 1'b0;
      skipped           <= 1'b0;
      swap_request      <= 1'b0;
      side_start_nodes  <= 1'b0;
      side_start_sweeps <= 1'b0;
      copy_write        <= 1'b0;
      car_wr_en         <= 1'b0;
      pk1_wr_en         <= 1'b0;
      pk2_wr_en         <= 1'b0;
      if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (cancel) begin
        phase <= IDLE;
        busy  <= 1'b0;
      end else begin
        case (phase)
          IDLE: begin
            if (start) begin
              phase       <= SEARCH;
              busy        <= 1'b1;
              cycle_count <= 16'd1;
            end
          end
          SEARCH: begin
            if (lag_done) begin
              if (lag_skip) begin
                phase   <= IDLE;
                busy    <= 1'b0;
                done    <= 1'b1;
                skipped <= 1'b1;
              end else begin
                phase <= ACCUMULATE;
              end
            end
          end
          ACCUMULATE: begin
            if (frame == sample_count + 10'd6 && frame_cycle == 4'd4) begin
              phase            <= NODES;
              side_start_nodes <= 1'b1;
            end
          end
          NODES: begin
            if (side_nodes_done[0]) begin
              phase     <= RECIPROCALS;
              node      <= '0;
              node_step <= '0;
            end
          end
          RECIPROCALS: begin
            node_step <= node_step + 5'd1;
            case (node_step)
              5'd0: begin
                if (node == 6'd32) begin
                  phase             <= SWEEPS;
                  side_start_sweeps <= 1'b1;
                end else if (kept_all[node[4:0]]) begin
                  node      <= node + 6'd1;
                  node_step <= '0;
                end
              end
              5'd1: begin
                tie_source <= ram_rdata[node[0]][162 +: 3];
              end
              default: begin
                node_step <= node_step;
                if (reciprocal_done) begin
                  node      <= node + 6'd1;
                  node_step <= '0;
                end
              end
            endcase
          end
          SWEEPS: begin
            if (side_sweeps_done[0]) begin
              phase     <= WRITE;
              node      <= '0;
              node_step <= '0;
            end
          end
          WRITE: begin
            node_step <= node_step + 5'd1;
            if (node_step == 5'd14) begin
              node_step <= '0;
              node      <= node + 6'd1;
              if (node != '0) begin
                copy_write <= 1'b1;
                car_wr_en  <= 1'b1;
                pk1_wr_en  <= 1'b1;
                pk2_wr_en  <= 1'b1;
              end
              if (node == 6'd32) begin
                phase   <= IDLE;
              end
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
      if (copy_write && copy_write_node == 5'd31 && !cancel) begin
        busy          <= 1'b0;
        done          <= 1'b1;
        swap_request  <= 1'b1;
      end
      // loaded one edge after swap_request, with BANK
      if (swap_request) begin
        update_cycles <= (cycle_count == 16'hFFFF) ? 16'hFFFF : cycle_count + 16'd1;
      end
    end
  end

  // divider and memory requests of the sequencer
  always_comb begin
    div_start       = lag_div_start;
    div_numerator   = lag_div_numerator;
    div_denominator = lag_div_denominator;
    div_width       = lag_div_width;
    if (phase == RECIPROCALS) begin
      div_start       = reciprocal_start;
      div_numerator   = 64'(carrier_top) << 16;
      div_denominator = 48'(carrier_value);
      div_width       = 6'd16;
    end
  end

  always_comb begin
    outer_en[0] = 1'b0;
    outer_en[1] = 1'b0;
    outer_we    = 1'b0;
    outer_addr  = {node[4:1], 2'd1};
    outer_wdata = '0;
    for (int b = 0; b < 3; b++) begin
      outer_wdata[22*b +: 17]     = reciprocal[b];
      outer_wdata[22*b + 17 +: 5] = reciprocal_bits[b];
    end
    outer_wdata[162 +: 3] = tie_source;
    if (phase == RECIPROCALS && node != 6'd32) begin
      if (node_step == 5'd0 && !kept_all[node[4:0]]) begin
        outer_en[node[0]] = 1'b1;
      end
      if (node_step == 5'd2 && reciprocal_done) begin
        outer_en[node[0]] = 1'b1;
        outer_we          = 1'b1;
      end
    end
    if (phase == WRITE && node != 6'd32 && node_step == 5'd0) begin
      outer_en[node[0]] = 1'b1;
    end
  end

  // a tied branch takes the correction of the branch that it is tied to
  logic signed [15:0] delta_read [3][2];
  logic [1:0]         delta_source [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      delta_read[b][0] = ram_rdata[node[0]][66 + 32*b +: 16];
      delta_read[b][1] = ram_rdata[node[0]][82 + 32*b +: 16];
    end
    delta_source[0] = 2'd0;
    delta_source[1] = {1'b0, ram_rdata[node[0]][162]};
    delta_source[2] = branch_of({3'd0, ram_rdata[node[0]][164:163]});
  end

  // write phase datapath
  always_ff @(posedge clk) begin
    if (phase == WRITE) begin
      if (node_step == 5'd1) begin
        for (int b = 0; b < 3; b++) begin
          correction[b][0] <= delta_read[delta_source[b]][0];
          correction[b][1] <= delta_read[delta_source[b]][1];
          gain_old[b][0]   <= copy_gain[b][15:0];
          gain_old[b][1]   <= copy_gain[b][31:16];
        end
        if (node == 6'd32) begin
          for (int b = 0; b < 3; b++) begin
            correction[b][0] <= '0;
            correction[b][1] <= '0;
          end
        end
      end
      if (node_step >= 5'd6 && node_step <= 5'd8) begin
        gain_new[result_branch]  <= rounded;
        gain_step[result_branch] <= gain_step_next;
      end
      if (node_step >= 5'd11 && node_step <= 5'd13) begin
        slope[slope_branch] <= sloped;
        if (node == 6'd32) begin
          slope[slope_branch][0] <= '0;
          slope[slope_branch][1] <= '0;
        end
      end
      if (node_step == 5'd14) begin
        gain_prev <= gain_new;
        copy_write_node <= 5'(node - 6'd1);
        car_wr_addr     <= {!bank_active, 5'(node - 6'd1)};
        pk1_wr_addr     <= {!bank_active, 5'(node - 6'd1)};
        pk2_wr_addr     <= {!bank_active, 5'(node - 6'd1)};
        car_wr_data     <= {slope[0][1], slope[0][0], gain_prev[0][1], gain_prev[0][0]};
        pk1_wr_data     <= {slope[1][1], slope[1][0], gain_prev[1][1], gain_prev[1][0]};
        pk2_wr_data     <= {slope[2][1], slope[2][0], gain_prev[2][1], gain_prev[2][0]};
      end
    end
  end

  assign copy_read_node     = accumulate ? reg_copy_node : 5'(node);
  assign copy_write_gain[0] = car_wr_data[31:0];
  assign copy_write_gain[1] = pk1_wr_data[31:0];
  assign copy_write_gain[2] = pk2_wr_data[31:0];

  // multiply requests by phase
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mac_valid[m] = lag_mac_valid[m];
      mac_tag[m]   = lag_mac_tag[m];
      mac_conj[m]  = lag_mac_conj[m];
      mac_a_re[m]  = lag_mac_a_re[m];
      mac_a_im[m]  = lag_mac_a_im[m];
      mac_b_re[m]  = lag_mac_b_re[m];
      mac_b_im[m]  = lag_mac_b_im[m];
    end
    if (phase == ACCUMULATE || phase == NODES || phase == SWEEPS) begin
      for (int m = 0; m < 2; m++) begin
        mac_valid[m] = side_mac_valid[m];
        mac_tag[m]   = side_mac_tag[m];
        mac_conj[m]  = side_mac_conj[m];
        mac_a_re[m]  = side_mac_a_re[m];
        mac_a_im[m]  = side_mac_a_im[m];
        mac_b_re[m]  = side_mac_b_re[m];
        mac_b_im[m]  = side_mac_b_im[m];
      end
    end
    if (phase == WRITE) begin
      for (int m = 0; m < 2; m++) begin
        mac_valid[m] = 1'b0;
        mac_tag[m]   = '0;
        mac_conj[m]  = 1'b0;
      end
      mac_valid[0] = node_step >= 5'd2 && node_step <= 5'd4;
      mac_a_re[0]  = 18'(correction[branch_of(node_step - 5'd2)][0]);
      mac_a_im[0]  = 18'(correction[branch_of(node_step - 5'd2)][1]);
      mac_b_re[0]  = 18'(gain_old[branch_of(node_step - 5'd2)][0]);
      mac_b_im[0]  = 18'(gain_old[branch_of(node_step - 5'd2)][1]);
      mac_valid[1] = node_step >= 5'd7 && node_step <= 5'd9;
      mac_a_re[1]  = 18'(gain_step[branch_of(node_step - 5'd7)][0]);
      mac_a_im[1]  = 18'(gain_step[branch_of(node_step - 5'd7)][1]);
      mac_b_re[1]  = {2'd0, rw_q[5'(node - 6'd1)]};
      mac_b_im[1]  = '0;
    end
  end

endmodule
