module dse_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset,
    output logic reset_async_n
);

    logic stage1_qn;
    logic stage2_qn;

    // reset_in_n sets stage 1 and clears stage 2 at once, so stage 2's QN is
    // the active-high reset and falls on the second rising edge after release
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (reset_in_n),
        .QN     (stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_qn),
        .RESETN (reset_in_n),
        .SETN   (1'b1),
        .QN     (stage2_qn)
    );

    assign reset = stage2_qn;
    assign reset_async_n = ~stage2_qn;

endmodule
