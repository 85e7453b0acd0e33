// Subband amplitude and 8PSK phase of one coefficient
//
// Each cycle one coefficient x[i] of a layer vector enters together with the
// strongest coefficient x[i*] of the same row. Five register stages form
// z = x[i] * conj(x[i*]), fold it into the first octant and take the edge
// test, and the subband amplitude test runs alongside in the third stage,
// where the wideband amplitude of the coefficient is applied.
module quantizer_lane (
  input  logic               clk,
  input  logic signed [15:0] operand_re,
  input  logic signed [15:0] operand_im,
  input  logic signed [16:0] operand_sum,
  input  logic signed [15:0] star_re,
  input  logic signed [16:0] star_sum,
  input  logic signed [16:0] star_difference,
  input  logic [2:0]         level,
  input  logic [31:0]        star_power3,
  output logic [2:0]         phase,
  output logic               amplitude
);

  // Vector components are at most 2^14 in magnitude after normalization, so
  // |z| is at most 2^29 and |x|^2 at most 2^29. Products and sums are kept
  // modulo the widths below, which hold every true value.
  localparam int ZW = 31;
  localparam int XW = 30;
  localparam int SW = 30;
  localparam int DW = 29;
  localparam int EW = 2 * DW;

  // Products, three multiplications for the complex one. Each is split at
  // bit 8 of its lane operand and the halves are added in the next stage,
  // which keeps a 17 x 8 multiplier in this one.
  logic signed [8:0]  sum_low;
  logic signed [8:0]  sum_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  re_high;
  logic signed [8:0]  im_low;
  logic signed [7:0]  im_high;

  assign sum_low = {1'b0, operand_sum[7:0]};
  assign sum_high = operand_sum[16:8];
  assign re_low = {1'b0, operand_re[7:0]};
  assign re_high = operand_re[15:8];
  assign im_low = {1'b0, operand_im[7:0]};
  assign im_high = operand_im[15:8];

  logic signed [24:0]   product_sum_low;
  logic signed [ZW-9:0] product_sum_high;
  logic signed [25:0]   product_im_low;
  logic signed [ZW-9:0] product_im_high;
  logic signed [25:0]   product_re_low;
  logic signed [ZW-9:0] product_re_high;
  logic [SW-1:0]        square_re;
  logic [SW-1:0]        square_im;

  always_ff @(posedge clk) begin
    product_sum_low <= star_re * sum_low;
    product_sum_high <= (ZW-8)'(star_re * sum_high);
    product_im_low <= star_difference * im_low;
    product_im_high <= (ZW-8)'(star_difference * im_high);
    product_re_low <= star_sum * re_low;
    product_re_high <= (ZW-8)'(star_sum * re_high);
    square_re <= SW'(operand_re * operand_re);
    square_im <= SW'(operand_im * operand_im);
  end

  logic [ZW-1:0] product_sum;
  logic [ZW-1:0] product_im;
  logic [ZW-1:0] product_re;

  assign product_sum = {product_sum_high, 8'd0} + ZW'(product_sum_low);
  assign product_im = {product_im_high, 8'd0} + ZW'(product_im_low);
  assign product_re = {product_re_high, 8'd0} + ZW'(product_re_low);

  // z, and its diagonal terms re - im and re + im
  logic [ZW-1:0] z_re;
  logic [ZW-1:0] z_im;
  logic [ZW-1:0] sum_minus;
  logic [ZW-1:0] sum_plus;
  logic          sum_re_positive;
  logic          sum_re_negative;
  logic          sum_im_positive;
  logic          sum_im_negative;
  logic [SW-1:0] sum_power;

  assign z_re = product_sum - product_im;
  assign z_im = product_sum - product_re;

  always_ff @(posedge clk) begin
    sum_minus <= product_re - product_im;
    sum_plus <= (product_sum << 1) - product_im - product_re;
    sum_re_positive <= !z_re[ZW-1] && z_re != '0;
    sum_re_negative <= z_re[ZW-1];
    sum_im_positive <= !z_im[ZW-1] && z_im != '0;
    sum_im_negative <= z_im[ZW-1];
    sum_power <= square_re + square_im;
  end

  // Fold into x > 0, y >= 0 by quarter turns. There x - y and x + y are
  // re - im and re + im up to sign, so the difference d = |x - y| and the
  // sum come from the absolute values alone, and min(x, y) = (sum - d) / 2.
  logic [XW-1:0] minus_magnitude;
  logic [XW-1:0] plus_magnitude;
  logic          even_quadrant;
  logic          odd_above;
  logic          even_above;
  logic [1:0]    quadrant;
  logic [XW-1:0] fold_difference;
  logic [XW-1:0] fold_sum;
  logic [XW-1:0] fold_twice_small;
  logic [DW-1:0] fold_small;
  logic [SW+7:0] scaled_power;

  assign minus_magnitude = sum_minus[ZW-1] ? XW'(-sum_minus) : XW'(sum_minus);
  assign plus_magnitude = sum_plus[ZW-1] ? XW'(-sum_plus) : XW'(sum_plus);

  always_comb begin
    if (sum_re_positive && !sum_im_negative) begin
      quadrant = 2'd0;
    end else if (!sum_re_positive && sum_im_positive) begin
      quadrant = 2'd1;
    end else if (sum_re_negative && !sum_im_positive) begin
      quadrant = 2'd2;
    end else begin
      quadrant = 2'd3;
    end
  end

  assign even_quadrant = !quadrant[0];
  assign even_above = quadrant[1] ? (!sum_minus[ZW-1] && sum_minus != '0) : sum_minus[ZW-1];
  assign odd_above = quadrant[1] ? (!sum_plus[ZW-1] && sum_plus != '0) : sum_plus[ZW-1];
  assign fold_difference = even_quadrant ? minus_magnitude : plus_magnitude;
  assign fold_sum = even_quadrant ? plus_magnitude : minus_magnitude;
  assign fold_twice_small = fold_sum - fold_difference;
  assign fold_small = DW'(fold_twice_small >> 1);

  // 4 |x[i]|^2 2^(7 - level); level 0 is masked by the caller
  assign scaled_power = (SW+8)'(sum_power) << (4'd9 - {1'b0, level});

  logic [DW-1:0] edge_difference;
  logic [DW-1:0] edge_small;
  logic          edge_above;
  logic [1:0]    edge_quadrant;
  logic          edge_zero;
  logic          edge_amplitude;

  always_ff @(posedge clk) begin
    edge_difference <= fold_difference[DW-1:0];
    edge_small <= fold_small;
    edge_above <= even_quadrant ? even_above : odd_above;
    edge_quadrant <= quadrant;
    edge_zero <= !sum_re_positive && !sum_re_negative && !sum_im_positive && !sum_im_negative;
    edge_amplitude <= scaled_power >= (SW+8)'(star_power3);
  end

  // With u the larger and v the smaller of x and y, (x + y)^2 < 2 u^2 is the
  // same test as d^2 > 2 v^2 with d = u - v. It holds below pi/8 when y <= x
  // and above 3 pi/8 when y > x. The squares get a stage of their own. For
  // v > 0 both d and v are below 2^29, and v = 0 is near the axis whatever
  // d is, so d is cut to 29 bits.
  logic [EW-1:0] square_difference;
  logic [EW:0]   square_small;
  logic          square_axis;
  logic          square_above;
  logic [1:0]    square_quadrant;
  logic          square_zero;
  logic          square_amplitude;

  always_ff @(posedge clk) begin
    square_difference <= edge_difference * edge_difference;
    square_small <= 2 * edge_small * edge_small;
    square_axis <= edge_small == '0;
    square_above <= edge_above;
    square_quadrant <= edge_quadrant;
    square_zero <= edge_zero;
    square_amplitude <= edge_amplitude;
  end

  // sector
  logic       near_axis;
  logic [2:0] offset;

  assign near_axis = square_axis || {1'b0, square_difference} > square_small;
  assign offset = near_axis ? (square_above ? 3'd2 : 3'd0) : 3'd1;

  always_ff @(posedge clk) begin
    phase <= square_zero ? 3'd0 : {square_quadrant, 1'b0} + offset;
    amplitude <= square_amplitude;
  end

endmodule
