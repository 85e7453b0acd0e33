// Two-stage vector normalizer of the power iteration
// Stage 1 finds the leading one of the OR of all sixteen magnitudes. Stage 2 shifts every
// component so that bit 13 or 14 holds the peak, rounding half away from zero. The input
// word must stay unchanged for both cycles, which the lane accumulators give for free.
module eigen_normalizer (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              load,
  input  logic [15:0][34:0] word,
  output logic [15:0][15:0] result,
  output logic [5:0]        lead,
  output logic              zero
);

  // stage 1: OR of magnitudes and leading one
  logic [34:0]  magnitude;
  logic [34:0]  above_all;
  logic [34:15] above_next;
  logic [34:0]  select_next;
  logic [5:0]   lead_next;
  logic [34:15] above;
  logic [34:0]  select;

  always_comb begin
    magnitude = '0;
    for (int i = 0; i < 16; i++) begin
      magnitude = magnitude | (word[i][34] ? 35'd0 - word[i] : word[i]);
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 34; i >= 0; i--) begin
      seen = seen | magnitude[i];
      above_all[i] = seen;
    end
    above_next = above_all[34:15];
  end

  // one-hot leading one, and bit 13 for a zero vector so that it keeps a shift of 0
  always_comb begin
    select_next[34] = magnitude[34];
    for (int i = 0; i < 34; i++) begin
      select_next[i] = above_all[i] & ~above_all[i + 1];
    end
    if (!above_all[0]) begin
      select_next[13] = 1'b1;
    end
  end

  always_comb begin
    lead_next = 6'd13;
    for (int i = 0; i < 35; i++) begin
      if (magnitude[i]) begin
        lead_next = 6'(i);
      end
    end
  end

  logic select_clk;

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      lead <= 6'd13;
      above <= '0;
      select <= 35'd1 << 13;
      zero <= 1'b0;
    end else begin
      lead <= lead_next;
      above <= above_next;
      select <= select_next;
      zero <= ~|magnitude;
    end
  end

  // stage 2: shift with rhaz
  // Output bit j of a component is its bit lead - 14 + j, picked by the one-hot lead, which
  // keeps one guard bit. The bits below the guard only decide the rounding of negative values.
  logic [16:0] window    [16];
  logic [16:0] rounded   [16];
  logic [50:0] extended  [16];
  logic [15:0] sticky;
  logic [15:0] increment;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      extended[i] = {{2{word[i][34]}}, word[i], 14'd0};
      for (int j = 0; j < 17; j++) begin
        window[i][j] = |(select & extended[i][j +: 35]);
      end
      sticky[i] = |(word[i][19:0] & above[34:15]);
      increment[i] = ~(word[i][34] & ~sticky[i]);
      rounded[i] = window[i] + 17'(increment[i]);
      result[i] = rounded[i][16:1];
    end
  end

endmodule
