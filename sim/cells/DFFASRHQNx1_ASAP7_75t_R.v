module DFFASRHQNx1_ASAP7_75t_R (
    output QN,
    input  D,
    input  RESETN,
    input  SETN,
    input  CLK
);

    reg state;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            state <= 1'b0;
        end else if (!SETN) begin
            state <= 1'b1;
        end else begin
            state <= D;
        end
    end

    assign QN = ~state;

endmodule
