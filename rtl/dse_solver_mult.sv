module dse_solver_mult #(
  parameter int AW = 18,
  parameter int BW = 18
) (
  input  logic                     clk,
  input  logic signed [AW-1:0]     a,
  input  logic signed [BW-1:0]     b,
  output logic signed [AW+BW-1:0]  p
);

  localparam int W0 = BW / 3;
  localparam int W1 = BW / 3;
  localparam int W2 = BW - W0 - W1;

  logic signed [AW+W0:0]   part0;
  logic signed [AW+W1:0]   part1;
  logic signed [AW+W2-1:0] part2;

  // three partial products on slices of b, then their sum
  always_ff @(posedge clk) begin
    part0 <= a * $signed({1'b0, b[W0-1:0]});
    part1 <= a * $signed({1'b0, b[W0+W1-1:W0]});
    part2 <= a * $signed(b[BW-1:W0+W1]);
  end

  always_ff @(posedge clk) begin
    p <= (AW+BW)'(part2) * (AW+BW)'(1 << (W0 + W1)) + (AW+BW)'(part1) * (AW+BW)'(1 << W0) + (AW+BW)'(part0);
  end

endmodule
