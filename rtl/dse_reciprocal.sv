module dse_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [20:0] value,
  output logic        done,
  output logic [16:0] quotient,
  output logic [4:0]  bits
);

  logic [20:0] denominator;
  logic [21:0] remainder;
  logic [22:0] trial;
  logic [4:0]  count;
  logic [21:0] top_bit;
  logic [4:0]  value_bits;

  // the numerator is 2^(bits + 15), so the first partial remainder is the top bit of the value
  always_comb begin
    top_bit    = '0;
    value_bits = '0;
    for (int i = 0; i < 21; i++) begin
      if (denominator[i]) begin
        top_bit    = 22'd1 << i;
        value_bits = 5'(i + 1);
      end
    end
  end

  assign trial = {1'b0, remainder} - {2'd0, denominator};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        count <= 5'd18;
      end else if (count != '0) begin
        count <= count - 5'd1;
        done  <= count == 5'd1;
      end
    end
  end

  // restoring division, one quotient bit a cycle after a cycle that finds the top bit
  always_ff @(posedge clk) begin
    if (start) begin
      denominator <= value;
    end
    if (count == 5'd18) begin
      remainder <= top_bit;
      bits      <= value_bits;
      quotient  <= '0;
    end else if (count != '0) begin
      quotient <= {quotient[15:0], !trial[22]};
      if (!trial[22]) begin
        remainder <= {trial[20:0], 1'b0};
      end else begin
        remainder <= {remainder[20:0], 1'b0};
      end
    end
  end

endmodule
