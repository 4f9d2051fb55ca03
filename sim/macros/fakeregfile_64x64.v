module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:63];
    integer read_word;
    integer write_word;

    // read port
    always @(posedge rclk) begin
        if (^ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx)) begin
            rdata_out <= {64{1'bx}};
            for (read_word = 0; read_word < 64; read_word = read_word + 1)
                mem[read_word] <= {64{1'bx}};
        end else if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // write port
    always @(posedge wclk) begin
        if (^wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
            for (write_word = 0; write_word < 64; write_word = write_word + 1)
                mem[write_word] <= {64{1'bx}};
        end else if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
