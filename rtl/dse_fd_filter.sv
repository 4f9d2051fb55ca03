module dse_fd_filter (
    input  logic        clock,
    input  logic        reset,

    input  logic [27:0] product,
    input  logic        coef_write_enable,
    input  logic [1:0]  coef_write_index,
    input  logic [15:0] coef_write_data,

    output logic [27:0] filtered
);

    // coefficients as applied, written when the writing slot reaches this stage
    logic [15:0] coef [4];

    always_ff @(posedge clock) begin
        if (reset) begin
            coef[0] <= 16'h0000;
            coef[1] <= 16'h4000;
            coef[2] <= 16'h0000;
            coef[3] <= 16'h0000;
        end else if (coef_write_enable) begin
            coef[coef_write_index] <= coef_write_data;
        end
    end

    // tap 0 is the next slot and tap 1 the slot being driven
    logic [27:0] tap [4];
    logic [27:0] delay [3];

    always_ff @(posedge clock) begin
        delay[0] <= product;
        delay[1] <= delay[0];
        delay[2] <= delay[1];
    end

    assign tap[0] = product;
    assign tap[1] = delay[0];
    assign tap[2] = delay[1];
    assign tap[3] = delay[2];

    // stage 14: partial products, sample split into a signed high and an unsigned low half
    logic signed [22:0] high_i [4];
    logic signed [22:0] high_q [4];
    logic signed [23:0] low_i [4];
    logic signed [23:0] low_q [4];

    always_ff @(posedge clock) begin
        for (int j = 0; j < 4; j++) begin
            high_i[j] <= $signed(coef[j]) * $signed(tap[j][13:7]);
            high_q[j] <= $signed(coef[j]) * $signed(tap[j][27:21]);
            low_i[j] <= $signed(coef[j]) * $signed({1'b0, tap[j][6:0]});
            low_q[j] <= $signed(coef[j]) * $signed({1'b0, tap[j][20:14]});
        end
    end

    // stage 15: pair sums
    logic signed [31:0] pair_i [2];
    logic signed [31:0] pair_q [2];

    always_ff @(posedge clock) begin
        for (int j = 0; j < 2; j++) begin
            pair_i[j] <= (32'(high_i[2*j]) <<< 7) + 32'(low_i[2*j]) + (32'(high_i[2*j+1]) <<< 7) + 32'(low_i[2*j+1]);
            pair_q[j] <= (32'(high_q[2*j]) <<< 7) + 32'(low_q[2*j]) + (32'(high_q[2*j+1]) <<< 7) + 32'(low_q[2*j+1]);
        end
    end

    // stage 16: filter sum
    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;

    always_ff @(posedge clock) begin
        sum_i <= 33'(pair_i[0]) + 33'(pair_i[1]);
        sum_q <= 33'(pair_q[0]) + 33'(pair_q[1]);
    end

    // stage 17: round and saturate
    always_ff @(posedge clock) begin
        filtered <= {round_saturate(sum_q), round_saturate(sum_i)};
    end

    function automatic logic [13:0] round_saturate(input logic signed [32:0] value);
        logic signed [33:0] rounded;
        logic signed [19:0] shifted;
        rounded = 34'(value) + 34'sd8192;
        shifted = 20'(rounded >>> 14);
        if (shifted > 20'sd8191) begin
            return 14'h1fff;
        end
        if (shifted < -20'sd8192) begin
            return 14'h2000;
        end
        return shifted[13:0];
    endfunction

endmodule
