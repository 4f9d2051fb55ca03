`timescale 1ns / 1ps

module scan_protocol_tb;

  localparam int CAPTURES = 48;
  localparam int MAX_EDGES = 64;

  // The grade's periods come from +dp_period_ns and +obs_period_ns. They are
  // read when the variables are initialized, before the clocks start.
  function automatic real plusarg_period(input string name, input real default_ns);
    real value;
    value = default_ns;
    void'($value$plusargs({name, "=%f"}, value));
    return value;
  endfunction

  real dp_period_ns = plusarg_period("dp_period_ns", 0.888889);
  real obs_period_ns = plusarg_period("obs_period_ns", 1.777778);

  logic clk_dp = 1'b0;
  logic clk_obs = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_obs_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_capture_sel = 1'b0;
  wire [15:0] scan_out;
  wire [7:0] sts_tdata;
  wire sts_tvalid;
  wire [27:0] drv_car_tdata;
  wire drv_car_tvalid;
  wire [27:0] drv_pk1_tdata;
  wire drv_pk1_tvalid;
  wire [27:0] drv_pk2_tdata;
  wire drv_pk2_tvalid;

  charleston dut (
    .clk_dp(clk_dp),
    .clk_obs(clk_obs),
    .rst_dp_n(rst_dp_n),
    .rst_obs_n(rst_obs_n),
    .s_axis_tdata(42'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .drv_car_tdata(drv_car_tdata),
    .drv_car_tvalid(drv_car_tvalid),
    .drv_pk1_tdata(drv_pk1_tdata),
    .drv_pk1_tvalid(drv_pk1_tvalid),
    .drv_pk2_tdata(drv_pk2_tdata),
    .drv_pk2_tvalid(drv_pk2_tvalid),
    .obs_tdata(64'd0),
    .obs_tvalid(1'b0),
    .scan_clk(1'b0),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .test_capture_sel(test_capture_sel),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(dp_period_ns / 2.0) clk_dp = ~clk_dp;
  always #(obs_period_ns / 2.0) clk_obs = ~clk_obs;

  // domain 0 is clk_dp, domain 1 is clk_obs
  function automatic real period_ns(input int domain);
    return domain == 0 ? dp_period_ns : obs_period_ns;
  endfunction

  localparam int BRANCHES [2] = '{4, 2};
  localparam string CLOCK [2] = '{"clk_dp", "clk_obs"};
  localparam string CONTROLLER [2] = '{"u_occ_dp", "u_occ_obs"};

  wire [1:0] raw_clock = {clk_obs, clk_dp};
  wire [3:0] branch_clock [2];
  assign branch_clock[0] = dut.u_occ_dp.branch_clock;
  assign branch_clock[1] = {2'b00, dut.u_occ_obs.branch_clock};

  // edges seen while a capture window is open
  bit window = 1'b0;
  int raw_rises [2];
  int raw_falls [2];
  realtime raw_rise_time [2][MAX_EDGES];
  realtime raw_fall_time [2][MAX_EDGES];
  int pulses [2][4];
  realtime first_rise [2][4];
  realtime last_fall [2][4];

  // the generators round the half period to the time precision
  realtime last_edge [2] = '{0.0, 0.0};
  realtime half_period [2] = '{0.0, 0.0};

  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    always @(raw_clock[domain]) begin
      half_period[domain] = $realtime - last_edge[domain];
      last_edge[domain] = $realtime;
    end
    always @(posedge raw_clock[domain]) begin
      if (window && raw_rises[domain] < MAX_EDGES) begin
        raw_rise_time[domain][raw_rises[domain]] = $realtime;
        raw_rises[domain]++;
      end
    end
    always @(negedge raw_clock[domain]) begin
      if (window && raw_falls[domain] < MAX_EDGES) begin
        raw_fall_time[domain][raw_falls[domain]] = $realtime;
        raw_falls[domain]++;
      end
    end
    for (genvar index = 0; index < 4; index++) begin : g_branch
      always @(posedge branch_clock[domain][index]) begin
        if (window) begin
          if (pulses[domain][index] == 0) begin
            first_rise[domain][index] = $realtime;
          end
          pulses[domain][index]++;
        end
      end
      always @(negedge branch_clock[domain][index]) begin
        if (window) begin
          last_fall[domain][index] = $realtime;
        end
      end
    end
  end

  int failures = 0;
  int first_edge [2] = '{0, 0};
  int pulse_count [2] = '{0, 0};
  realtime earliest [2] = '{1.0e9, 1.0e9};
  realtime latest [2] = '{0.0, 0.0};
  realtime last_end [2] = '{0.0, 0.0};

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  // One capture in the domain. test_capture_sel changes while scan_en is
  // high, and scan_en stays low for ten cycles of the selected clock.
  task automatic capture(input int domain, input realtime fall_time);
    realtime loading_edge;
    int edges;

    test_capture_sel = domain[0];
    #(fall_time - $realtime);

    // keep scan_en's fall 5 ps from every edge of the selected clock, where
    // the zero-delay select register would race
    while ($realtime - last_edge[domain] < 0.005 || last_edge[domain] + half_period[domain] - $realtime < 0.005) begin
      #0.011;
    end
    fall_time = $realtime;

    raw_rises = '{0, 0};
    raw_falls = '{0, 0};
    foreach (pulses[other, index]) begin
      pulses[other][index] = 0;
    end
    window = 1'b1;
    scan_en = 1'b0;
    #(10 * period_ns(domain));
    scan_en = 1'b1;
    #(2 * obs_period_ns);
    window = 1'b0;

    // the select register loads the fall on the first falling edge after it
    if (raw_falls[domain] == 0) begin
      fail($sformatf("%s: no falling edge after scan_en fell at %.3f ns", CLOCK[domain], fall_time));
      return;
    end
    loading_edge = raw_fall_time[domain][0];
    edges = 0;
    for (int edge_index = 0; edge_index < raw_rises[domain]; edge_index++) begin
      if (raw_rise_time[domain][edge_index] > loading_edge
          && raw_rise_time[domain][edge_index] <= first_rise[domain][0] + 0.001) begin
        edges++;
      end
    end

    for (int other = 0; other < 2; other++) begin
      for (int index = 0; index < BRANCHES[other]; index++) begin
        if (other != domain && pulses[other][index] != 0) begin
          fail($sformatf("%s capture: %0d pulses at %s branch %0d", CLOCK[domain], pulses[other][index],
                         CONTROLLER[other], index));
        end
      end
    end
    for (int index = 0; index < BRANCHES[domain]; index++) begin
      if (pulses[domain][index] != pulses[domain][0] || pulses[domain][index] == 0) begin
        fail($sformatf("%s capture at %.3f ns: branch %0d gave %0d pulses, branch 0 %0d", CLOCK[domain],
                       fall_time, index, pulses[domain][index], pulses[domain][0]));
      end else if (first_rise[domain][index] != first_rise[domain][0]) begin
        fail($sformatf("%s capture at %.3f ns: branch %0d starts at %.3f ns, branch 0 at %.3f ns",
                       CLOCK[domain], fall_time, index, first_rise[domain][index], first_rise[domain][0]));
      end
    end
    if (pulses[domain][0] == 0) begin
      return;
    end

    if (first_edge[domain] == 0) begin
      first_edge[domain] = edges;
      pulse_count[domain] = pulses[domain][0];
    end else if (edges != first_edge[domain] || pulses[domain][0] != pulse_count[domain]) begin
      fail($sformatf("%s capture at %.3f ns: %0d pulses from rising edge %0d, before %0d from edge %0d",
                     CLOCK[domain], fall_time, pulses[domain][0], edges, pulse_count[domain], first_edge[domain]));
    end
    if (first_rise[domain][0] - fall_time < earliest[domain]) begin
      earliest[domain] = first_rise[domain][0] - fall_time;
    end
    if (first_rise[domain][0] - fall_time > latest[domain]) begin
      latest[domain] = first_rise[domain][0] - fall_time;
    end
    for (int index = 0; index < BRANCHES[domain]; index++) begin
      if (last_fall[domain][index] - fall_time > last_end[domain]) begin
        last_end[domain] = last_fall[domain][index] - fall_time;
      end
    end
  endtask

  initial begin
    $display("period: clk_dp %0.3f ps, clk_obs %0.3f ps", 1000.0 * dp_period_ns, 1000.0 * obs_period_ns);
    if (dp_period_ns <= 0.0 || obs_period_ns <= 0.0) begin
      $fatal(1, "clock periods %0.6f and %0.6f ns", dp_period_ns, obs_period_ns);
    end
    #20;
    rst_dp_n = 1'b1;
    rst_obs_n = 1'b1;
    #20;

    // Captures alternate between the domains, 40 ns apart. The extra 37.1 ps
    // each time walks scan_en's fall across the phases of both clocks.
    for (int index = 0; index < 2 * CAPTURES; index++) begin
      capture(index % 2, 100.0 + 40.0 * index + 0.0371 * (index / 2));
    end

    for (int domain = 0; domain < 2; domain++) begin
      string line;
      real period;
      period = 2.0 * half_period[domain];
      line = $sformatf("PROTOCOL capture %s test_capture_sel %0d controller %s branches %0d period_ns %0.6f", CLOCK[domain],
                       domain, CONTROLLER[domain], BRANCHES[domain], period_ns(domain));
      line = {line, $sformatf(" first_edge %0d pulses %0d", first_edge[domain], pulse_count[domain])};
      line = {line, $sformatf(" first_pulse_min_cycles %.2f first_pulse_max_cycles %.2f last_pulse_end_cycles %.2f",
                              earliest[domain] / period, latest[domain] / period, last_end[domain] / period)};
      $display("%s", line);
    end
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("scan protocol: %0d failures", failures);
    end
    $finish;
  end

endmodule
