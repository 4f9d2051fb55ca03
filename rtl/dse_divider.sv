module dse_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] numerator,
  input  logic [47:0] denominator,
  input  logic [5:0]  width,
  output logic        busy,
  output logic        done,
  output logic [31:0] quotient
);

  logic [63:0] numerator_q;
  logic [47:0] denominator_q;
  logic [5:0]  width_q;
  logic [5:0]  count;
  logic        loading;
  logic [48:0] remainder;
  logic [63:0] bits;
  logic [48:0] trial;
  logic [63:0] high_part;

  assign high_part = numerator_q >> width_q;
  assign trial     = {remainder[47:0], bits[63]} - {1'b0, denominator_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      loading <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy    <= 1'b1;
        loading <= 1'b1;
      end else if (loading) begin
        loading <= 1'b0;
        count   <= width_q;
        if (denominator_q == '0 || high_part >= 64'(denominator_q)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (busy) begin
        count <= count - 6'd1;
        if (count == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // restoring division, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      numerator_q   <= numerator;
      denominator_q <= denominator;
      width_q       <= width;
    end else if (loading) begin
      remainder <= {1'b0, high_part[47:0]};
      bits      <= numerator_q << (7'd64 - {1'b0, width_q});
      quotient  <= '0;
      if (denominator_q == '0) begin
        quotient <= '0;
      end else if (high_part >= 64'(denominator_q)) begin
        quotient <= 32'((64'd1 << width_q) - 64'd1);
      end
    end else if (busy) begin
      bits <= bits << 1;
      if (!trial[48]) begin
        remainder <= trial;
        quotient  <= {quotient[30:0], 1'b1};
      end else begin
        remainder <= {remainder[47:0], bits[63]};
        quotient  <= {quotient[30:0], 1'b0};
      end
    end
  end

endmodule
