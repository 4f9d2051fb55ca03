module dse_occ #(
    parameter int BRANCHES = 4
) (
    input  logic                clock,
    input  logic                scan_clock,
    input  logic                test_mode,
    input  logic                scan_enable,
    input  logic                capture_select,
    input  logic [BRANCHES-1:0] branch_enable,
    input  logic                domain_reset,
    output logic [BRANCHES-1:0] branch_clock
);

    logic                shift_request;
    logic                shift_select;
    logic                root_clock;
    logic                shift_synced;
    logic                shift_seen;
    logic                pulse_start;
    logic                pulse_hold;
    logic                pulse_enable;
    logic [BRANCHES-1:0] gate_enable;

    // shift select
    assign shift_request = test_mode & scan_enable;

    // loaded on the falling edge of the raw clock, so the mux and the gate
    // test enables change only in its low phase, when scan_clock is low too
    DFFLQx4_ASAP7_75t_R u_select (
        .CLK (clock),
        .D   (shift_request),
        .Q   (shift_select)
    );

    dse_clock_mux u_mux (
        .clk0    (clock),
        .clk1    (scan_clock),
        .select  (shift_select),
        .clk_out (root_clock)
    );

    // capture pulse window
    dse_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk      (clock),
        .clear    (1'b0),
        .data_in  (shift_select),
        .data_out (shift_synced)
    );

    assign pulse_start = shift_seen & ~shift_synced & capture_select;

    // no reset, each reloads from the stage before it
    always_ff @(posedge clock) begin
        shift_seen <= shift_synced;
        pulse_hold <= pulse_start;
        pulse_enable <= pulse_start | pulse_hold;
    end

    // root gates
    for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
        assign gate_enable[branch] = test_mode ? pulse_enable : (branch_enable[branch] | domain_reset);

        dse_clock_gate u_gate (
            .clk         (root_clock),
            .enable      (gate_enable[branch]),
            .test_enable (shift_select),
            .gated_clock (branch_clock[branch])
        );
    end

endmodule
