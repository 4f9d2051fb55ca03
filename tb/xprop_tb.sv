`timescale 1ns / 1ps

module xprop_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RESET_NS = 20.0;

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
  logic scan_clk = 1'b0;
  logic rst_dp_n;
  logic rst_obs_n;
  logic [41:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] obs_tdata = '0;
  logic obs_tvalid = 1'b0;
  wire [7:0] sts_tdata;
  wire sts_tvalid;
  wire [27:0] drv_car_tdata;
  wire drv_car_tvalid;
  wire [27:0] drv_pk1_tdata;
  wire drv_pk1_tvalid;
  wire [27:0] drv_pk2_tdata;
  wire drv_pk2_tvalid;
  wire [15:0] scan_out;

  charleston dut (
    .clk_dp(clk_dp),
    .clk_obs(clk_obs),
    .rst_dp_n(rst_dp_n),
    .rst_obs_n(rst_obs_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .drv_car_tdata(drv_car_tdata),
    .drv_car_tvalid(drv_car_tvalid),
    .drv_pk1_tdata(drv_pk1_tdata),
    .drv_pk1_tvalid(drv_pk1_tvalid),
    .drv_pk2_tdata(drv_pk2_tdata),
    .drv_pk2_tvalid(drv_pk2_tvalid),
    .obs_tdata(obs_tdata),
    .obs_tvalid(obs_tvalid),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .test_capture_sel(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(dp_period_ns / 2.0) clk_dp = ~clk_dp;
  always #(obs_period_ns / 2.0) clk_obs = ~clk_obs;
  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // The valids are forced low by the asserted reset, so they are checked from
  // 100 ps after the first assertion on, which leaves the cells' own delay.
  // scan_out is checked once four clk_dp edges have passed.
  bit valids_armed = 1'b0;
  bit outputs_armed = 1'b0;
  int checks = 0;
  int unknown = 0;

  function automatic void check(string when);
    checks++;
    if (valids_armed && $isunknown({drv_car_tvalid, drv_pk1_tvalid, drv_pk2_tvalid, sts_tvalid})) begin
      unknown++;
      if (unknown <= 20) begin
        $display("%0.3f ns %s: valids car %b pk1 %b pk2 %b sts %b", $realtime, when,
                 drv_car_tvalid, drv_pk1_tvalid, drv_pk2_tvalid, sts_tvalid);
      end
    end
    if (outputs_armed && $isunknown(scan_out)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("%0.3f ns %s: scan_out %b", $realtime, when, scan_out);
      end
    end
  endfunction

  int drive_valids = 0;
  int status_valids = 0;

  always @(clk_dp) check("clk_dp edge");
  always @(posedge clk_dp) begin
    drive_valids += (drv_car_tvalid === 1'b1);
    status_valids += (sts_tvalid === 1'b1);
  end
  always @(clk_obs) check("clk_obs edge");
  always @(drv_car_tvalid, drv_pk1_tvalid, drv_pk2_tvalid, sts_tvalid, scan_out) check("output change");

  // traffic: samples with a configuration read of STATUS now and then
  bit traffic = 1'b0;
  always @(posedge clk_dp) begin
    if (traffic) begin
      s_axis_tvalid <= 1'b1;
      if ($urandom_range(15) == 0) begin
        s_axis_tuser <= 1'b1;
        s_axis_tdata <= {9'd0, 1'b1, 16'h0082, 16'd0};
      end else begin
        s_axis_tuser <= 1'b0;
        s_axis_tdata <= {$urandom, $urandom};
      end
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tuser <= 1'b0;
    end
  end

  always @(posedge clk_obs) begin
    obs_tvalid <= traffic;
    obs_tdata <= {$urandom, $urandom};
  end

  task automatic dp_cycles(int count);
    repeat (count) @(posedge clk_dp);
  endtask

  initial begin
    $display("period: clk_dp %0.3f ps, clk_obs %0.3f ps", 1000.0 * dp_period_ns, 1000.0 * obs_period_ns);
    if (dp_period_ns <= 0.0 || obs_period_ns <= 0.0) begin
      $fatal(1, "clock periods %0.6f and %0.6f ns", dp_period_ns, obs_period_ns);
    end
    void'($urandom(1));

    // Both resets fall from X just after time zero, so that the asynchronous
    // clears see an edge, and are released apart.
    #0.005;
    rst_dp_n = 1'b0;
    rst_obs_n = 1'b0;
    #0.1;
    valids_armed = 1'b1;
    check("both resets asserted");
    dp_cycles(4);
    outputs_armed = 1'b1;
    #(RESET_NS);
    rst_dp_n = 1'b1;
    dp_cycles(7);
    rst_obs_n = 1'b1;
    dp_cycles(20);

    // rst_dp_n alone in mid-traffic
    traffic = 1'b1;
    dp_cycles(200);
    #0.3 rst_dp_n = 1'b0;
    #0.1 check("rst_dp_n asserted");
    #(RESET_NS) rst_dp_n = 1'b1;
    dp_cycles(200);

    // rst_obs_n alone in mid-traffic
    #0.7 rst_obs_n = 1'b0;
    #0.1 check("rst_obs_n asserted");
    #(RESET_NS) rst_obs_n = 1'b1;
    dp_cycles(200);

    // both together, released in the same cycle
    #0.2 rst_dp_n = 1'b0;
    rst_obs_n = 1'b0;
    #0.1 check("both resets asserted");
    #(RESET_NS);
    rst_dp_n = 1'b1;
    rst_obs_n = 1'b1;
    dp_cycles(300);
    traffic = 1'b0;
    dp_cycles(50);

    $display("FIGURE xprop_checks %0d", checks);
    $display("FIGURE xprop_unknown %0d", unknown);
    $display("FIGURE xprop_drive_valids %0d", drive_valids);
    $display("FIGURE xprop_status_valids %0d", status_valids);
    if (unknown == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d checks found an unknown control output", unknown);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("0 passed, 1 failed");
    $error("watchdog");
    $finish;
  end

endmodule
