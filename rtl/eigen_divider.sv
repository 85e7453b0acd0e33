// Radix-4 restoring divider for the deflation reciprocal
// After a load it takes eight cycles to form floor(2^30 / divisor), two quotient bits a cycle
// from the multiples 1, 2 and 3 of the divisor, and then holds the quotient. The reciprocal
// output is that quotient halved with rounding.
module eigen_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [16:0] divisor,
  output logic [14:0] reciprocal
);

  logic [16:0] single;
  logic [18:0] triple;
  logic [15:0] remainder;
  logic [15:0] quotient;
  logic [3:0]  steps;

  // one radix-4 step
  logic [17:0] shifted;
  logic [1:0]  digit;
  logic [15:0] remainder_next;

  assign shifted = {remainder, 2'b00};

  always_comb begin
    if ({1'b0, shifted} >= triple) begin
      digit = 2'd3;
      remainder_next = shifted[15:0] - triple[15:0];
    end else if (shifted >= {single, 1'b0}) begin
      digit = 2'd2;
      remainder_next = shifted[15:0] - {single[14:0], 1'b0};
    end else if (shifted >= {1'b0, single}) begin
      digit = 2'd1;
      remainder_next = shifted[15:0] - single[15:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[15:0];
    end
  end

  // 2^30 starts as 2^14 with sixteen zero bits still to come
  always_ff @(posedge clk) begin
    if (rst) begin
      single <= '0;
      triple <= '0;
      remainder <= '0;
      quotient <= '0;
      steps <= '0;
    end else if (load) begin
      single <= divisor;
      triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder <= 16'd16384;
      quotient <= '0;
      steps <= 4'd8;
    end else if (steps != 4'd0) begin
      remainder <= remainder_next;
      quotient <= {quotient[13:0], digit};
      steps <= steps - 4'd1;
    end
  end

  assign reciprocal = 15'((17'(quotient) + 17'd1) >> 1);

endmodule
