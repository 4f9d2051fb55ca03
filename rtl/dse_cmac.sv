module dse_cmac #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic                  conj_a,
  input  logic signed [17:0]    a_re,
  input  logic signed [17:0]    a_im,
  input  logic signed [17:0]    b_re,
  input  logic signed [17:0]    b_im,
  output logic                  out_valid,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic signed [36:0]    p_re,
  output logic signed [36:0]    p_im
);

  logic signed [17:0] ar;
  logic signed [17:0] ai;
  logic signed [17:0] br;
  logic signed [17:0] bi;
  logic               conj_q;
  logic               conj_m [2];
  logic [2:0]         valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [3];
  logic signed [35:0] rr;
  logic signed [35:0] ii;
  logic signed [35:0] ri;
  logic signed [35:0] ir;

  // operand register
  always_ff @(posedge clk) begin
    ar     <= a_re;
    ai     <= a_im;
    br     <= b_re;
    bi     <= b_im;
    conj_q <= conj_a;
  end

  dse_solver_mult #(.AW(18), .BW(18)) u_mult_rr (.clk(clk), .a(ar), .b(br), .p(rr));
  dse_solver_mult #(.AW(18), .BW(18)) u_mult_ii (.clk(clk), .a(ai), .b(bi), .p(ii));
  dse_solver_mult #(.AW(18), .BW(18)) u_mult_ri (.clk(clk), .a(ar), .b(bi), .p(ri));
  dse_solver_mult #(.AW(18), .BW(18)) u_mult_ir (.clk(clk), .a(ai), .b(br), .p(ir));

  always_ff @(posedge clk) begin
    conj_m[0] <= conj_q;
    conj_m[1] <= conj_m[0];
  end

  // complex combine: a * b, or conj(a) * b
  always_ff @(posedge clk) begin
    if (conj_m[1]) begin
      p_re <= 37'(rr) + 37'(ii);
      p_im <= 37'(ri) - 37'(ir);
    end else begin
      p_re <= 37'(rr) - 37'(ii);
      p_im <= 37'(ri) + 37'(ir);
    end
  end

  // valid and tag follow the four stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      out_valid  <= valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
    out_tag     <= tag_pipe[2];
  end

endmodule
