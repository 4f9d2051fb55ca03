module DFFLQx4_ASAP7_75t_R (
    output reg Q,
    input      D,
    input      CLK
);

    always @(negedge CLK) begin
        Q <= D;
    end

endmodule
