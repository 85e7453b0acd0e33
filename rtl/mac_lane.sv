// Complex multiply-accumulate lane
// The lane multiplies its operand by a second operand, or by the conjugate of either, in two
// stages: Booth products reduced to carry-save rows, then the sums of the complex product.
// The product then goes into accumulator A or B, one term a cycle in one register stage.
module mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [31:0] a_data,
  input  logic [31:0] b_data,
  input  logic        b_own,
  input  logic        b_conj,
  input  logic        acc_sel,
  input  logic [1:0]  acc_op,
  output logic [65:0] prod,
  output logic [79:0] acc_a,
  output logic [79:0] acc_b
);

  // operands
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;

  assign a_re = a_data[15:0];
  assign a_im = a_data[31:16];
  assign b_re = b_own ? a_data[15:0] : b_data[15:0];
  assign b_im = b_own ? a_data[31:16] : b_data[31:16];

  // stage 1: radix-4 Booth products, reduced to three carry-save rows
  // The lane operand is recoded, so the b_own multiplexer runs beside the recoding. A product
  // that is to be subtracted gets the signs of its Booth digits flipped, which negates it
  // exactly, so conjugation never negates an operand. All rows are 33 bits and wrap, which is
  // exact because every sum formed from them fits 33 bits.
  typedef logic [8:0][32:0] rows_t;
  typedef logic [1:0][32:0] pair_t;

  function automatic rows_t booth_rows(input logic [15:0] multiplier, input logic [15:0] multiplicand,
                                       input logic flip);
    rows_t       rows;
    logic [32:0] single;
    logic [32:0] magnitude;
    logic [16:0] window;
    logic        one;
    logic        two;
    logic        negative;
    single = 33'(signed'(multiplicand));
    window = {multiplier, 1'b0};
    rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      one = window[2 * k + 1] ^ window[2 * k];
      two = (window[2 * k + 2] & ~window[2 * k + 1] & ~window[2 * k])
            | (~window[2 * k + 2] & window[2 * k + 1] & window[2 * k]);
      negative = window[2 * k + 2] ^ flip;
      magnitude = one ? single : (two ? {single[31:0], 1'b0} : 33'd0);
      rows[k] = (negative ? ~magnitude : magnitude) << (2 * k);
      rows[8][2 * k] = negative;
    end
    return rows;
  endfunction

  function automatic pair_t carry_save(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    pair_t pair;
    pair[0] = x ^ y ^ z;
    pair[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return pair;
  endfunction

  typedef logic [2:0][32:0] triple_t;

  // three levels of 3:2 compression, leaving three rows for stage 2
  function automatic triple_t reduce(input rows_t rows);
    pair_t   first_a;
    pair_t   first_b;
    pair_t   first_c;
    pair_t   second_a;
    pair_t   second_b;
    pair_t   third;
    triple_t left;
    first_a = carry_save(rows[0], rows[1], rows[2]);
    first_b = carry_save(rows[3], rows[4], rows[5]);
    first_c = carry_save(rows[6], rows[7], rows[8]);
    second_a = carry_save(first_a[0], first_a[1], first_b[0]);
    second_b = carry_save(first_b[1], first_c[0], first_c[1]);
    third = carry_save(second_a[0], second_a[1], second_b[0]);
    left[0] = third[0];
    left[1] = third[1];
    left[2] = second_b[1];
    return left;
  endfunction

  triple_t    rows_rr;
  triple_t    rows_ii;
  triple_t    rows_ir;
  triple_t    rows_ri;
  logic       sel_1;
  logic [1:0] op_1;

  // The product registers have no reset, to keep it off the multiplier. The engines hold the
  // operands at zero in reset, so the products are zero two cycles into it.
  always_ff @(posedge clk) begin
    rows_rr <= reduce(booth_rows(a_re, b_re, 1'b0));
    rows_ii <= reduce(booth_rows(a_im, b_im, ~b_conj));
    rows_ir <= reduce(booth_rows(a_im, b_re, 1'b0));
    rows_ri <= reduce(booth_rows(a_re, b_im, b_conj));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_1 <= 1'b0;
      op_1 <= 2'd0;
    end else begin
      sel_1 <= acc_sel;
      op_1 <= acc_op;
    end
  end

  // stage 2: whole products
  function automatic logic [32:0] combine(input triple_t plus, input triple_t other);
    pair_t first_a;
    pair_t first_b;
    pair_t second;
    pair_t third;
    first_a = carry_save(plus[0], plus[1], plus[2]);
    first_b = carry_save(other[0], other[1], other[2]);
    second = carry_save(first_a[0], first_a[1], first_b[0]);
    third = carry_save(second[0], second[1], first_b[1]);
    return third[0] + third[1];
  endfunction

  logic [32:0] sum_re;
  logic [32:0] sum_im;
  logic        sel_2;
  logic [1:0]  op_2;

  assign sum_re = combine(rows_rr, rows_ii);
  assign sum_im = combine(rows_ir, rows_ri);

  always_ff @(posedge clk) begin
    prod <= {sum_im, sum_re};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_2 <= 1'b0;
      op_2 <= 2'd0;
    end else begin
      sel_2 <= sel_1;
      op_2 <= op_1;
    end
  end

  // accumulators
  // Each accumulator adds the term into itself with its own adder, so no path runs from one
  // accumulator into the other, and sel_2 reaches only the clock gate enables below.
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic signed [39:0] next_a_re;
  logic signed [39:0] next_a_im;
  logic signed [39:0] next_b_re;
  logic signed [39:0] next_b_im;

  assign term_re = 40'(signed'(prod[32:0]));
  assign term_im = 40'(signed'(prod[65:33]));

  always_comb begin
    if (op_2 == 2'd2) begin
      next_a_re = term_re;
      next_a_im = term_im;
      next_b_re = term_re;
      next_b_im = term_im;
    end else begin
      next_a_re = acc_a[39:0] + term_re;
      next_a_im = acc_a[79:40] + term_im;
      next_b_re = acc_b[39:0] + term_re;
      next_b_im = acc_b[79:40] + term_im;
    end
  end

  // each accumulator clocked only in the cycles that write it
  logic accumulate;
  logic acc_a_clk;
  logic acc_b_clk;

  assign accumulate = (op_2 == 2'd1) || (op_2 == 2'd2);

  clock_gate u_gate_acc_a (
    .clk         (clk),
    .enable      ((accumulate & ~sel_2) | rst),
    .test_enable (test_enable),
    .gated_clk   (acc_a_clk)
  );

  clock_gate u_gate_acc_b (
    .clk         (clk),
    .enable      ((accumulate & sel_2) | rst),
    .test_enable (test_enable),
    .gated_clk   (acc_b_clk)
  );

  always_ff @(posedge acc_a_clk) begin
    if (rst) begin
      acc_a <= '0;
    end else begin
      acc_a <= {next_a_im, next_a_re};
    end
  end

  always_ff @(posedge acc_b_clk) begin
    if (rst) begin
      acc_b <= '0;
    end else begin
      acc_b <= {next_b_im, next_b_re};
    end
  end

endmodule
