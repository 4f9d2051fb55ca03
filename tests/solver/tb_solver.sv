module tb_solver;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         update_start = 1'b0;
  logic         abort = 1'b0;
  logic         active_bank;
  logic [5:0]   lag_nominal;
  logic [3:0]   sweeps;
  logic [15:0]  loading;
  logic [15:0]  energy_floor;
  logic [9:0]   count_min;
  logic [15:0]  ref_floor;
  logic [15:0]  target_i;
  logic [15:0]  target_q;
  logic [3:0]   dep_shift;
  logic [511:0] rw;
  logic [63:0]  pk1_coef;
  logic [63:0]  pk2_coef;
  logic         busy;
  logic         done;
  logic         skipped;
  logic         swap_request;
  logic [15:0]  update_cycles;
  logic         ref_rd_en;
  logic [7:0]   ref_rd_addr;
  logic [63:0]  ref_rd_data;
  logic         obs0_rd_en;
  logic [6:0]   obs0_rd_addr;
  logic [63:0]  obs0_rd_data;
  logic         obs1_rd_en;
  logic [6:0]   obs1_rd_addr;
  logic [63:0]  obs1_rd_data;
  logic         wr_en [3];
  logic [5:0]   wr_addr [3];
  logic [63:0]  wr_data [3];
  logic         copy_wr_valid = 1'b0;
  logic [1:0]   copy_wr_table;
  logic         copy_wr_bank;
  logic [4:0]   copy_wr_node;
  logic [31:0]  copy_wr_gain;

  logic [63:0]  ref_mem [256];
  logic [63:0]  obs_mem [256];
  logic [63:0]  tables [3][64];
  logic [31:0]  copies [192];
  logic [31:0]  params [16];

  always #1 clk = ~clk;

  dse_solver #(.MAC_COUNT(`MACS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .update_start  (update_start),
    .abort         (abort),
    .active_bank   (active_bank),
    .lag_nominal   (lag_nominal),
    .sweeps        (sweeps),
    .loading       (loading),
    .energy_floor  (energy_floor),
    .count_min     (count_min),
    .ref_floor     (ref_floor),
    .target_i      (target_i),
    .target_q      (target_q),
    .dep_shift     (dep_shift),
    .rw            (rw),
    .pk1_coef      (pk1_coef),
    .pk2_coef      (pk2_coef),
    .busy          (busy),
    .done          (done),
    .skipped       (skipped),
    .swap_request  (swap_request),
    .update_cycles (update_cycles),
    .ref_rd_en     (ref_rd_en),
    .ref_rd_addr   (ref_rd_addr),
    .ref_rd_data   (ref_rd_data),
    .obs0_rd_en    (obs0_rd_en),
    .obs0_rd_addr  (obs0_rd_addr),
    .obs0_rd_data  (obs0_rd_data),
    .obs1_rd_en    (obs1_rd_en),
    .obs1_rd_addr  (obs1_rd_addr),
    .obs1_rd_data  (obs1_rd_data),
    .car_wr_en     (wr_en[0]),
    .car_wr_addr   (wr_addr[0]),
    .car_wr_data   (wr_data[0]),
    .pk1_wr_en     (wr_en[1]),
    .pk1_wr_addr   (wr_addr[1]),
    .pk1_wr_data   (wr_data[1]),
    .pk2_wr_en     (wr_en[2]),
    .pk2_wr_addr   (wr_addr[2]),
    .pk2_wr_data   (wr_data[2]),
    .copy_wr_valid (copy_wr_valid),
    .copy_wr_table (copy_wr_table),
    .copy_wr_bank  (copy_wr_bank),
    .copy_wr_node  (copy_wr_node),
    .copy_wr_gain  (copy_wr_gain)
  );

  always_ff @(posedge clk) begin
    if (ref_rd_en) ref_rd_data <= ref_mem[ref_rd_addr];
    if (obs0_rd_en) obs0_rd_data <= obs_mem[{1'b0, obs0_rd_addr}];
    if (obs1_rd_en) obs1_rd_data <= obs_mem[{1'b1, obs1_rd_addr}];
  end

  int writes = 0;
  int interrupt_at = 0;
  int interrupted_badly = 0;
  int stamp = 0;
  string phases = "";
  logic [2:0] last_phase = 3'd0;

  always @(posedge clk) begin
    stamp <= stamp + 1;
    if (dut.phase != last_phase) begin
      phases <= {phases, $sformatf(" %0d:%0d", dut.phase, stamp)};
      last_phase <= dut.phase;
    end
  end
  int out;

  always @(posedge clk) begin
    writes <= writes + int'(wr_en[0]) + int'(wr_en[1]) + int'(wr_en[2]);
    for (int b = 0; b < 3; b++) begin
      if (wr_en[b]) begin
        tables[b][wr_addr[b]] <= wr_data[b];
      end
    end
  end

  initial begin
    string dir;
    int cycles;
    logic ended_done;
    logic ended_skipped;
    logic ended_swap;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    $readmemh({dir, "/ref.hex"}, ref_mem);
    $readmemh({dir, "/obs.hex"}, obs_mem);
    $readmemh({dir, "/copies.hex"}, copies);
    $readmemh({dir, "/params.hex"}, params);
    active_bank  = params[0][0];
    lag_nominal  = params[1][5:0];
    sweeps       = params[2][3:0];
    loading      = params[3][15:0];
    energy_floor = params[4][15:0];
    count_min    = params[5][9:0];
    ref_floor    = params[6][15:0];
    target_i     = params[7][15:0];
    target_q     = params[8][15:0];
    dep_shift    = params[9][3:0];
    pk1_coef     = {params[11], params[10]};
    pk2_coef     = {params[13], params[12]};
    begin
      logic [31:0] rwords [16];
      $readmemh({dir, "/rw.hex"}, rwords);
      for (int i = 0; i < 16; i++) rw[32*i +: 32] = rwords[i];
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if ($isunknown({busy, done, skipped, swap_request, update_cycles, ref_rd_en, obs0_rd_en, obs1_rd_en,
                    wr_en[0], wr_en[1], wr_en[2]})) begin
      interrupted_badly = 1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int b = 0; b < 3; b++) begin
        for (int j = 0; j < 32; j++) begin
          copy_wr_valid = 1'b1;
          copy_wr_table = 2'(b);
          copy_wr_bank  = bank[0];
          copy_wr_node  = 5'(j);
          copy_wr_gain  = copies[96*bank + 32*b + j];
          @(negedge clk);
        end
      end
    end
    copy_wr_valid = 1'b0;
    for (int b = 0; b < 3; b++) for (int a = 0; a < 64; a++) tables[b][a] = 64'hDEADDEADDEADDEAD;
    if ($value$plusargs("abort_at=%d", interrupt_at) || $value$plusargs("reset_at=%d", interrupt_at)) begin
      @(negedge clk);
      update_start = 1'b1;
      @(negedge clk);
      update_start = 1'b0;
      repeat (interrupt_at) begin
        @(negedge clk);
        if (done || swap_request) interrupted_badly = 1;
      end
      if ($test$plusargs("reset_at")) rst_n = 1'b0; else abort = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      abort = 1'b0;
      repeat (20) begin
        if (busy || done || swap_request || skipped) interrupted_badly = 1;
        @(negedge clk);
      end
      writes = 0;
    end
    @(negedge clk);
    update_start = 1'b1;
    @(negedge clk);
    update_start = 1'b0;
    cycles = 1;
    while (!done && cycles < 40000) begin
      @(negedge clk);
      cycles++;
      if (cycles == 3000) update_start = 1'b1;
      if (cycles == 3001) update_start = 1'b0;
      if (busy && swap_request) interrupted_badly = 1;
    end
    if ($test$plusargs("twice")) begin
      @(negedge clk);
      active_bank = ~active_bank;
      writes = 0;
      @(negedge clk);
      update_start = 1'b1;
      @(negedge clk);
      update_start = 1'b0;
      cycles = 1;
      while (!done && cycles < 40000) begin
        @(negedge clk);
        cycles++;
      end
    end
    // UPDATE_CYCLES is loaded one edge after the swap request
    ended_done    = done;
    ended_skipped = skipped;
    ended_swap    = swap_request;
    @(negedge clk);
    out = $fopen({dir, "/result.txt"}, "w");
    $fwrite(out, "done %0d skipped %0d swap %0d cycles %0d update_cycles %0d writes %0d busy %0d bad %0d\n",
            ended_done, ended_skipped, ended_swap, cycles, update_cycles, writes, busy, interrupted_badly);
    $fwrite(out, "phases%s end:%0d best %0d position %0d\n", phases, stamp, dut.u_lag.best, dut.u_lag.position);
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < 32; j++) begin
        $fwrite(out, "%016h\n", tables[b][{~active_bank, 5'(j)}]);
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < 32; j++) begin
        $fwrite(out, "%08h\n", dut.u_copy.gains[~active_bank][b][j]);
      end
    end
    for (int a = 0; a < 64; a++) begin
      $fwrite(out, "%064h %064h\n", dut.u_acc_even.u_macro.mem[a], dut.u_acc_odd.u_macro.mem[a]);
    end
    $fclose(out);
    $finish;
  end

endmodule
