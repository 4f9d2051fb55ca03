{
  "top": "charleston",
  "files": [
    "rtl/dse_sync.sv",
    "rtl/dse_reset_sync.sv",
    "rtl/dse_clock_gate.sv",
    "rtl/dse_clock_mux.sv",
    "rtl/dse_occ.sv",
    "rtl/dse_table_ram.sv",
    "rtl/dse_obs_ram.sv",
    "rtl/dse_ref_ram.sv",
    "rtl/dse_acc_ram.sv",
    "rtl/dse_ingress.sv",
    "rtl/dse_control.sv",
    "rtl/dse_segment.sv",
    "rtl/dse_fd_filter.sv",
    "rtl/dse_branch.sv",
    "rtl/dse_capture.sv",
    "rtl/dse_obs_capture.sv",
    "rtl/dse_solver_copy.sv",
    "rtl/dse_solver_lag.sv",
    "rtl/dse_solver_mult.sv",
    "rtl/dse_solver_regress.sv",
    "rtl/dse_solver_side.sv",
    "rtl/dse_cmac.sv",
    "rtl/dse_divider.sv",
    "rtl/dse_reciprocal.sv",
    "rtl/dse_solver.sv",
    "rtl/charleston.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dp",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_obs",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "charleston_tb",
    "files": [
      "model/dse_model_pkg.sv",
      "model/dse_solver_model_pkg.sv",
      "model/dse_stream_model_pkg.sv",
      "model/dse_pa_model_pkg.sv",
      "tb/charleston_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=idle",
      "+test=config",
      "+test=range",
      "+test=starved",
      "+test=idlecap",
      "+test=peaks",
      "+test=copy",
      "+test=lag",
      "+test=resets",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dse_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
