// quantizer against quantizer_mutant, outputs compared every cycle
// The vector stream and the coefficient bank read data are free inputs shared
// by both copies. The coefficient bank is shared hardware whose requests are
// outputs and are compared, and the vector stream comes from the eigen engine.
module quant_miter
  import serpens_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [1:0]                             cfg_rank,
  input  logic [4:0]                             cfg_subbands,
  input  logic [MAX_SUBBANDS-1:0][EXP_WIDTH-1:0] exponent,
  input  logic [EXP_WIDTH-1:0]                   exponent_min,
  input  logic                                   eigen_start,
  input  logic                                   vec_valid,
  input  logic [4:0]                             vec_subband,
  input  logic                                   vec_layer,
  input  logic                                   vec_zero,
  input  logic [255:0]                           vec_data,
  input  logic                                   quant_start,
  input  logic [255:0]                           coef_rd,
  input  logic                                   word_ready
);

  // outputs of one copy
  typedef struct packed {
    logic                 coef_ce;
    logic [5:0]           coef_addr;
    logic                 header_valid;
    logic [1:0][2:0]      strongest;
    logic [1:0][7:0][2:0] wideband;
    logic                 word_valid;
    logic [1:0][7:0][2:0] word_phase;
    logic [1:0][7:0]      word_amplitude;
  } quant_outputs_t;

  quant_outputs_t gold_out;
  quant_outputs_t mutant_out;

  quantizer gold (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .cfg_rank       (cfg_rank),
    .cfg_subbands   (cfg_subbands),
    .exponent       (exponent),
    .exponent_min   (exponent_min),
    .eigen_start    (eigen_start),
    .vec_valid      (vec_valid),
    .vec_subband    (vec_subband),
    .vec_layer      (vec_layer),
    .vec_zero       (vec_zero),
    .vec_data       (vec_data),
    .quant_start    (quant_start),
    .coef_ce        (gold_out.coef_ce),
    .coef_addr      (gold_out.coef_addr),
    .coef_rd        (coef_rd),
    .header_valid   (gold_out.header_valid),
    .strongest      (gold_out.strongest),
    .wideband       (gold_out.wideband),
    .word_valid     (gold_out.word_valid),
    .word_ready     (word_ready),
    .word_phase     (gold_out.word_phase),
    .word_amplitude (gold_out.word_amplitude)
  );

  quantizer_mutant mutant (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .cfg_rank       (cfg_rank),
    .cfg_subbands   (cfg_subbands),
    .exponent       (exponent),
    .exponent_min   (exponent_min),
    .eigen_start    (eigen_start),
    .vec_valid      (vec_valid),
    .vec_subband    (vec_subband),
    .vec_layer      (vec_layer),
    .vec_zero       (vec_zero),
    .vec_data       (vec_data),
    .quant_start    (quant_start),
    .coef_ce        (mutant_out.coef_ce),
    .coef_addr      (mutant_out.coef_addr),
    .coef_rd        (coef_rd),
    .header_valid   (mutant_out.header_valid),
    .strongest      (mutant_out.strongest),
    .wideband       (mutant_out.wideband),
    .word_valid     (mutant_out.word_valid),
    .word_ready     (word_ready),
    .word_phase     (mutant_out.word_phase),
    .word_amplitude (mutant_out.word_amplitude)
  );

  // state of one copy against the other
`define SAME(name) (gold.name == mutant.name)
`define LANE_SAME(l) (`SAME(g_lane[l].u_lane.product_sum_low) && `SAME(g_lane[l].u_lane.product_sum_high) \
    && `SAME(g_lane[l].u_lane.product_im_low) && `SAME(g_lane[l].u_lane.product_im_high) \
    && `SAME(g_lane[l].u_lane.product_re_low) && `SAME(g_lane[l].u_lane.product_re_high) \
    && `SAME(g_lane[l].u_lane.square_re) && `SAME(g_lane[l].u_lane.square_im) \
    && `SAME(g_lane[l].u_lane.sum_plus) && `SAME(g_lane[l].u_lane.sum_minus) && `SAME(g_lane[l].u_lane.sum_power) \
    && `SAME(g_lane[l].u_lane.sum_re_positive) && `SAME(g_lane[l].u_lane.sum_re_negative) \
    && `SAME(g_lane[l].u_lane.sum_im_positive) && `SAME(g_lane[l].u_lane.sum_im_negative) \
    && `SAME(g_lane[l].u_lane.square_above) && `SAME(g_lane[l].u_lane.square_amplitude) \
    && `SAME(g_lane[l].u_lane.square_axis) && `SAME(g_lane[l].u_lane.square_difference) \
    && `SAME(g_lane[l].u_lane.square_quadrant) && `SAME(g_lane[l].u_lane.square_small) \
    && `SAME(g_lane[l].u_lane.square_zero) && `SAME(g_lane[l].u_lane.edge_above) \
    && `SAME(g_lane[l].u_lane.edge_amplitude) && `SAME(g_lane[l].u_lane.edge_difference) \
    && `SAME(g_lane[l].u_lane.edge_quadrant) && `SAME(g_lane[l].u_lane.edge_small) \
    && `SAME(g_lane[l].u_lane.edge_zero) && `SAME(g_lane[l].u_lane.phase) && `SAME(g_lane[l].u_lane.amplitude))

  logic feed_equal;
  logic sequence_equal;
  logic pipe_equal;
  logic lanes_equal;
  logic power_equal;

  assign feed_equal = `SAME(feed_left) && `SAME(feed_index) && `SAME(feed_layer) && `SAME(feed_shift)
                      && `SAME(vector_data) && `SAME(power_valid) && `SAME(power_index) && `SAME(power_layer)
                      && `SAME(power_shift) && `SAME(weight_valid) && `SAME(weight_index)
                      && `SAME(weight_layer) && `SAME(weight_shift) && `SAME(square_re) && `SAME(square_im)
                      && `SAME(power) && `SAME(update_valid) && `SAME(update_index) && `SAME(update_layer)
                      && `SAME(best_index) && `SAME(best_value) && `SAME(best_triple);

  assign sequence_equal = `SAME(quant_pending) && `SAME(level_active) && `SAME(level_index)
                          && `SAME(layer_zero) && `SAME(strongest) && `SAME(header_valid)
                          && `SAME(rows_active) && `SAME(row_subband) && `SAME(row_slot) && `SAME(wideband)
                          && `SAME(issue_valid) && `SAME(issue_layer) && `SAME(coef_ce) && `SAME(coef_addr)
                          && `SAME(reserved);

  assign pipe_equal = `SAME(pending_valid) && `SAME(pending_layer) && `SAME(pending_read) && `SAME(row_valid)
                      && `SAME(row_layer) && `SAME(part_busy) && `SAME(part_count) && `SAME(row_data)
                      && `SAME(slot_valid) && `SAME(slot_layer) && `SAME(slot_part) && `SAME(slot_zero)
                      && `SAME(operand_re) && `SAME(operand_im) && `SAME(operand_sum) && `SAME(star_re)
                      && `SAME(star_im) && `SAME(star_sum) && `SAME(star_difference)
                      && `SAME(star_square_re) && `SAME(star_square_im) && `SAME(star_power3)
                      && `SAME(queue_phase) && `SAME(queue_amplitude) && `SAME(write_pointer)
                      && `SAME(read_pointer) && `SAME(queue_count);

  assign lanes_equal = `LANE_SAME(0) && `LANE_SAME(1);

  // the mutated register and the sum that reads it
  assign power_equal = `SAME(wideband_power) && `SAME(update_value);

`undef LANE_SAME
`undef SAME

  // Set by eigen_start and cleared by a reset without it. Only while it is
  // set do both copies clear the wideband powers in the same cycles.
  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    cleared <= eigen_start | (cleared & ~rst);
  end

  // reset in the first cycle
  // Both copies power up in the same unknown state, as one chip with and
  // without the change.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
      assume (feed_equal && sequence_equal && pipe_equal && lanes_equal && power_equal);
      assume (gold_out == mutant_out);
    end
  end

`ifndef FREE_VECTORS
  // vector stream
  // The eigen engine leaves its idle state only on eigen_start, so it sends
  // no vector from a reset up to that cycle (vector_idle).
  always_comb begin
    if (!rst && !eigen_start && !cleared) begin
      assume (!vec_valid);
    end
  end
`endif

  // outputs
  always_comb begin
    if (!first) begin
      outputs_equal: assert (gold_out == mutant_out);
    end
  end

`ifndef NO_HELPERS
  always_comb begin
    if (!first) begin
      helper_feed: assert (feed_equal);
      helper_sequence: assert (sequence_equal);
      helper_pipe: assert (pipe_equal);
      helper_lanes: assert (lanes_equal);
      helper_power: assert (!cleared || power_equal);

      // Without a vector since the reset the powers are not read: nothing
      // is summed, the strongest values stay zero and both layers read as
      // zero in the wideband search.
      helper_idle: assert (cleared || (gold.feed_left == '0 && !gold.power_valid && !gold.weight_valid
                                       && !gold.update_valid && gold.best_value == '0));
      helper_zero_layers: assert (cleared || !gold.level_active || gold.layer_zero == 2'b11);
    end
  end
`endif

endmodule
