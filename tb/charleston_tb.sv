`timescale 1ns / 1ps

module charleston_tb;

  import dse_model_pkg::*;
  import dse_solver_model_pkg::*;
  import dse_stream_model_pkg::*;
  import dse_pa_model_pkg::*;

  // ports
  logic clk_dp = 1'b0;
  logic clk_obs = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_obs_n = 1'b0;
  logic [41:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] obs_tdata = '0;
  logic obs_tvalid = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_capture_sel = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .test_capture_sel(test_capture_sel),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;

  `include "bench_state.svh"

  // Procedures live in a class because Verilator copies a module task into
  // every caller, which made the bench too large to compile.
  class bench_steps;
    `include "bench_clocks.svh"
    `include "bench_slots.svh"
    `include "bench_check.svh"
    `include "bench_observation.svh"
    `include "bench_reset_cases.svh"
    `include "bench_loading_case.svh"
    `include "bench_host.svh"
    `include "bench_stimulus.svh"
    `include "bench_runs.svh"
    `include "bench_test_modes.svh"
    `include "bench_solver_cases.svh"
  endclass

  bench_steps steps = new();

  `include "bench_processes.svh"

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    steps.start_clocks();
    case (test_name)
      "workload": steps.run_workload();
      "update": begin
        steps.run_update();
        steps.run_adapt_cases();
        steps.run_loading_case();
      end
      "idle": steps.run_idle();
      "config": steps.run_config();
      "range": steps.run_range();
      "starved": steps.run_starved();
      "idlecap": steps.run_idlecap();
      "peaks": begin
        steps.run_peaks();
        steps.run_equal_peak_case();
      end
      "copy": steps.run_copy();
      "lag": begin
        steps.run_lag();
        steps.run_lag_cases();
      end
      "resets": steps.run_resets();
      "crossings": steps.run_crossings();
      "scan": steps.run_scan();
      default: steps.fail($sformatf("unknown run %s", test_name));
    endcase
    steps.finish_run();
  end

endmodule
