module dse_branch #(
    parameter bit PEAKING = 1'b0
) (
    input  logic        clock_sample,
    input  logic        clock_solver,
    input  logic        reset,
    input  logic        reset_async_n,

    input  logic        table_read_enable,
    input  logic [5:0]  table_address,
    input  logic        solver_write_enable,
    input  logic [5:0]  solver_write_address,
    input  logic [63:0] solver_write_data,
    input  logic        config_write_enable,
    input  logic [5:0]  config_write_address,
    input  logic [63:0] config_write_data,

    input  logic [13:0] offset,
    input  logic [27:0] sample,
    input  logic        valid_round,
    input  logic        valid_drive,
    // the carrier has no filter and leaves these open
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        coef_write_enable,
    input  logic [1:0]  coef_write_index,
    input  logic [15:0] coef_write_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [63:0] table_word,
    output logic [27:0] drive_tdata,
    output logic        drive_tvalid
);

    // table, read on the sample branch and written by the solver while it is busy, by TABLE_WRITE otherwise
    logic [63:0] read_data;

    dse_table_ram u_table (
        .rclk  (clock_sample),
        .ren   (table_read_enable),
        .raddr (table_address),
        .rdata (read_data),
        .wclk  (clock_solver),
        .wen   (solver_write_enable | config_write_enable),
        .waddr (solver_write_enable ? solver_write_address : config_write_address),
        .wdata (solver_write_enable ? solver_write_data : config_write_data)
    );

    // stage 5: table word beside the macro, and this branch's copy of the offset
    logic [13:0] offset_5;

    always_ff @(posedge clock_sample) begin
        table_word <= read_data;
        offset_5 <= offset;
    end

    logic [15:0] gain_i_5;
    logic [15:0] gain_q_5;
    logic [15:0] slope_i_5;
    logic [15:0] slope_q_5;

    assign gain_i_5 = table_word[15:0];
    assign gain_q_5 = table_word[31:16];
    assign slope_i_5 = table_word[47:32];
    assign slope_q_5 = table_word[63:48];

    // stage 6: slope times offset, partial products
    logic signed [23:0] slope_high_i_6;
    logic signed [23:0] slope_high_q_6;
    logic signed [23:0] slope_low_i_6;
    logic signed [23:0] slope_low_q_6;
    logic [15:0]        gain_i_6;
    logic [15:0]        gain_q_6;

    always_ff @(posedge clock_sample) begin
        slope_high_i_6 <= $signed(slope_i_5) * $signed({1'b0, offset_5[13:7]});
        slope_high_q_6 <= $signed(slope_q_5) * $signed({1'b0, offset_5[13:7]});
        slope_low_i_6 <= $signed(slope_i_5) * $signed({1'b0, offset_5[6:0]});
        slope_low_q_6 <= $signed(slope_q_5) * $signed({1'b0, offset_5[6:0]});
        gain_i_6 <= gain_i_5;
        gain_q_6 <= gain_q_5;
    end

    // stage 7: slope times offset
    logic signed [30:0] slope_product_i_7;
    logic signed [30:0] slope_product_q_7;
    logic [15:0]        gain_i_7;
    logic [15:0]        gain_q_7;

    always_ff @(posedge clock_sample) begin
        slope_product_i_7 <= (31'(slope_high_i_6) <<< 7) + 31'(slope_low_i_6);
        slope_product_q_7 <= (31'(slope_high_q_6) <<< 7) + 31'(slope_low_q_6);
        gain_i_7 <= gain_i_6;
        gain_q_7 <= gain_q_6;
    end

    // stage 8: interpolated gain, and this branch's copy of the sample
    logic [15:0] gain_i_8;
    logic [15:0] gain_q_8;
    logic [27:0] sample_8;

    always_ff @(posedge clock_sample) begin
        gain_i_8 <= interpolate(gain_i_7, slope_product_i_7);
        gain_q_8 <= interpolate(gain_q_7, slope_product_q_7);
        sample_8 <= sample;
    end

    // stage 9: gain apply, partial products
    logic signed [22:0] high_ii_9;
    logic signed [22:0] high_qq_9;
    logic signed [22:0] high_iq_9;
    logic signed [22:0] high_qi_9;
    logic signed [23:0] low_ii_9;
    logic signed [23:0] low_qq_9;
    logic signed [23:0] low_iq_9;
    logic signed [23:0] low_qi_9;

    always_ff @(posedge clock_sample) begin
        high_ii_9 <= $signed(gain_i_8) * $signed(sample_8[13:7]);
        high_qq_9 <= $signed(gain_q_8) * $signed(sample_8[27:21]);
        high_iq_9 <= $signed(gain_i_8) * $signed(sample_8[27:21]);
        high_qi_9 <= $signed(gain_q_8) * $signed(sample_8[13:7]);
        low_ii_9 <= $signed(gain_i_8) * $signed({1'b0, sample_8[6:0]});
        low_qq_9 <= $signed(gain_q_8) * $signed({1'b0, sample_8[20:14]});
        low_iq_9 <= $signed(gain_i_8) * $signed({1'b0, sample_8[20:14]});
        low_qi_9 <= $signed(gain_q_8) * $signed({1'b0, sample_8[6:0]});
    end

    // stage 10: the four products
    logic signed [30:0] term_ii_10;
    logic signed [30:0] term_qq_10;
    logic signed [30:0] term_iq_10;
    logic signed [30:0] term_qi_10;

    always_ff @(posedge clock_sample) begin
        term_ii_10 <= (31'(high_ii_9) <<< 7) + 31'(low_ii_9);
        term_qq_10 <= (31'(high_qq_9) <<< 7) + 31'(low_qq_9);
        term_iq_10 <= (31'(high_iq_9) <<< 7) + 31'(low_iq_9);
        term_qi_10 <= (31'(high_qi_9) <<< 7) + 31'(low_qi_9);
    end

    // stage 11: complex product
    logic signed [31:0] product_i_11;
    logic signed [31:0] product_q_11;

    always_ff @(posedge clock_sample) begin
        product_i_11 <= 32'(term_ii_10) - 32'(term_qq_10);
        product_q_11 <= 32'(term_iq_10) + 32'(term_qi_10);
    end

    // stage 12: round and saturate, zero in a slot without a sample
    logic [27:0] product_12;

    always_ff @(posedge clock_sample) begin
        product_12 <= valid_round ? {round_saturate(product_q_11), round_saturate(product_i_11)} : 28'd0;
    end

    // stages 13 to 17: filter, or the matching delay
    logic [27:0] shaped_17;

    if (PEAKING) begin : g_filter
        dse_fd_filter u_filter (
            .clock             (clock_sample),
            .reset             (reset),
            .product           (product_12),
            .coef_write_enable (coef_write_enable),
            .coef_write_index  (coef_write_index),
            .coef_write_data   (coef_write_data),
            .filtered          (shaped_17)
        );
    end else begin : g_delay
        logic [27:0] delay [13:17];

        always_ff @(posedge clock_sample) begin
            delay[13] <= product_12;
            for (int j = 14; j <= 17; j++) begin
                delay[j] <= delay[j-1];
            end
        end

        assign shaped_17 = delay[17];
    end

    // stage 18: output register, with the valid forced low while the domain is in reset
    logic drive_valid_18;

    always_ff @(posedge clock_sample) begin
        drive_tdata <= valid_drive ? shaped_17 : 28'd0;
    end

    always_ff @(posedge clock_sample) begin
        if (reset) begin
            drive_valid_18 <= 1'b0;
        end else begin
            drive_valid_18 <= valid_drive;
        end
    end

    assign drive_tvalid = drive_valid_18 & reset_async_n;

    // The constraints time only the assertion of reset_async_n to the port.
    // Its release needs no timing because the valid register is still clear.
    valid_clear_at_release: assert property (@(posedge clock_sample) !reset_async_n |=> !drive_valid_18);

    function automatic logic [15:0] interpolate(input logic [15:0] gain, input logic signed [30:0] slope_product);
        logic signed [23:0] sum;
        sum = 24'($signed(gain)) + 24'(slope_product >>> 8);
        if (sum > 24'sd32767) begin
            return 16'h7fff;
        end
        if (sum < -24'sd32768) begin
            return 16'h8000;
        end
        return sum[15:0];
    endfunction

    function automatic logic [13:0] round_saturate(input logic signed [31:0] value);
        logic signed [32:0] rounded;
        logic signed [18:0] shifted;
        rounded = 33'(value) + 33'sd8192;
        shifted = 19'(rounded >>> 14);
        if (shifted > 19'sd8191) begin
            return 14'h1fff;
        end
        if (shifted < -19'sd8192) begin
            return 14'h2000;
        end
        return shifted[13:0];
    endfunction

endmodule
