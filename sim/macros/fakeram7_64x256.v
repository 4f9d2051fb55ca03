module fakeram7_64x256 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [5:0]   addr_in,
    input      [255:0] wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] mem [0:63];
    integer word;

    always @(posedge clk) begin
        if (^ce_in === 1'bx || (ce_in && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
            rd_out <= {256{1'bx}};
            for (word = 0; word < 64; word = word + 1)
                mem[word] <= {256{1'bx}};
        end else if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
