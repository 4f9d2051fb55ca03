`timescale 1ns / 1ps

module crossing_tb;

  // The delays reach into the design, which the bench itself must not do
  // because sign-off also runs it on netlists and on a flattened copy for
  // its mutants, so they are applied from outside it, on the RTL alone.
  charleston_tb bench ();

  realtime changed [4] = '{default: -1.0e6};
  logic earlier [4];
  logic present [4];

  // A synchronizer's first stage samples its input as it was one delay
  // before the clock edge. Where that differs from what the register took,
  // the register is overwritten 1 ps after the edge, ahead of the next one.
  `define DELAYED_CROSSING(index, sync, delay) \
    always @(sync.data_in) begin \
      earlier[index] = present[index]; \
      present[index] = sync.data_in; \
      changed[index] = $realtime; \
    end \
    always @(posedge sync.clk) \
      if (delay > 0.0 && $realtime - changed[index] < delay && !sync.clear) begin \
        #0.001; \
        force sync.stage1_q = earlier[index]; \
        release sync.stage1_q; \
        bench.late_samples++; \
      end

  initial bench.delays_applied = 1'b1;

  `DELAYED_CROSSING(0, bench.dut.u_control.u_reset_sync, bench.obs_reset_delay_ns)
  `DELAYED_CROSSING(1, bench.dut.u_control.u_done_sync, bench.done_delay_ns)
  `DELAYED_CROSSING(2, bench.dut.u_obs_capture.u_reset_sync, bench.dp_reset_delay_ns)
  `DELAYED_CROSSING(3, bench.dut.u_obs_capture.u_request_sync, bench.request_delay_ns)

endmodule
