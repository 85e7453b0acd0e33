// cov_engine against cov_engine_mutant with the MAC lanes, outputs compared every cycle
// One set of lanes is driven by the original and feeds both copies. That
// stands for a set of lanes per copy only while both copies drive the same
// lane operands, which the output comparison covers. The other phase units
// drive zero on the lanes, as they do outside their own phase.
module cov_miter
  import serpens_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cov_start,
  input  logic [4:0]             cfg_subbands,
  input  logic [7:0][4:0]        sel_port,
  input  logic [127:0]           est_rd_data
);

  // outputs of one copy
  typedef struct packed {
    logic                                  est_rd_en;
    logic [11:0]                           est_rd_addr;
    logic [LANES-1:0][31:0]                lane_a_data;
    logic [LANES-1:0][31:0]                lane_b_data;
    logic [LANES-1:0]                      lane_b_own;
    logic [LANES-1:0]                      lane_b_conj;
    logic [LANES-1:0]                      lane_acc_sel;
    logic [LANES-1:0][1:0]                 lane_acc_op;
    logic [2:0]                            cov_ce;
    logic [2:0]                            cov_we;
    logic [2:0][5:0]                       cov_addr;
    logic [2:0][255:0]                     cov_wd;
    logic [MAX_SUBBANDS-1:0][EXP_WIDTH-1:0] exponent;
    logic [EXP_WIDTH-1:0]                  exponent_min;
    logic [MAX_SUBBANDS-1:0][2:0]          start_row;
    logic                                  cov_done;
  } engine_outputs_t;

  engine_outputs_t gold_out;
  engine_outputs_t mutant_out;

  // estimate reads answer three cycles after the request, as the ingress
  // buffer does
  logic [2:0] read_delay;
  logic       est_rd_valid;

  always_ff @(posedge clk) begin
    read_delay <= {read_delay[1:0], gold_out.est_rd_en & ~rst};
  end

  assign est_rd_valid = read_delay[2];

  // lanes
  logic [LANES-1:0][79:0] lane_acc_a;
  logic [LANES-1:0][79:0] lane_acc_b;
  logic [LANES-1:0][65:0] lane_prod;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    mac_lane lane (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .a_data      (gold_out.lane_a_data[l]),
      .b_data      (gold_out.lane_b_data[l]),
      .b_own       (gold_out.lane_b_own[l]),
      .b_conj      (gold_out.lane_b_conj[l]),
      .acc_sel     (gold_out.lane_acc_sel[l]),
      .acc_op      (gold_out.lane_acc_op[l]),
      .prod        (lane_prod[l]),
      .acc_a       (lane_acc_a[l]),
      .acc_b       (lane_acc_b[l])
    );
  end

  // two copies
  cov_engine gold (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .cov_start    (cov_start),
    .cfg_subbands (cfg_subbands),
    .sel_port     (sel_port),
    .est_rd_en    (gold_out.est_rd_en),
    .est_rd_addr  (gold_out.est_rd_addr),
    .est_rd_valid (est_rd_valid),
    .est_rd_data  (est_rd_data),
    .lane_a_data  (gold_out.lane_a_data),
    .lane_b_data  (gold_out.lane_b_data),
    .lane_b_own   (gold_out.lane_b_own),
    .lane_b_conj  (gold_out.lane_b_conj),
    .lane_acc_sel (gold_out.lane_acc_sel),
    .lane_acc_op  (gold_out.lane_acc_op),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (gold_out.cov_ce),
    .cov_we       (gold_out.cov_we),
    .cov_addr     (gold_out.cov_addr),
    .cov_wd       (gold_out.cov_wd),
    .exponent     (gold_out.exponent),
    .exponent_min (gold_out.exponent_min),
    .start_row    (gold_out.start_row),
    .cov_done     (gold_out.cov_done)
  );

  cov_engine_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .cov_start    (cov_start),
    .cfg_subbands (cfg_subbands),
    .sel_port     (sel_port),
    .est_rd_en    (mutant_out.est_rd_en),
    .est_rd_addr  (mutant_out.est_rd_addr),
    .est_rd_valid (est_rd_valid),
    .est_rd_data  (est_rd_data),
    .lane_a_data  (mutant_out.lane_a_data),
    .lane_b_data  (mutant_out.lane_b_data),
    .lane_b_own   (mutant_out.lane_b_own),
    .lane_b_conj  (mutant_out.lane_b_conj),
    .lane_acc_sel (mutant_out.lane_acc_sel),
    .lane_acc_op  (mutant_out.lane_acc_op),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (mutant_out.cov_ce),
    .cov_we       (mutant_out.cov_we),
    .cov_addr     (mutant_out.cov_addr),
    .cov_wd       (mutant_out.cov_wd),
    .exponent     (mutant_out.exponent),
    .exponent_min (mutant_out.exponent_min),
    .start_row    (mutant_out.start_row),
    .cov_done     (mutant_out.cov_done)
  );

  // state of one copy against the other
`define SAME(name) (gold.name == mutant.name)

  logic read_equal;
  logic issue_equal;
  logic capture_equal;
  logic readout_equal;
  logic round_equal;

  assign read_equal = `SAME(last_subband) && `SAME(read_active) && `SAME(read_count) && `SAME(read_subband)
                      && `SAME(fill_count) && `SAME(fill_row) && `SAME(fill_word) && `SAME(fill_complete)
                      && `SAME(stage);

  assign issue_equal = `SAME(issue_active) && `SAME(issue_subband) && `SAME(pass) && `SAME(slot) && `SAME(half)
                       && `SAME(rotate) && `SAME(delay_capture_a) && `SAME(delay_capture_b)
                       && `SAME(delay_pass_end) && `SAME(delay_diagonal) && `SAME(delay_column)
                       && `SAME(delay_subband);

  assign capture_equal = `SAME(capture_a_re) && `SAME(capture_a_im[LANES-1:1]) && `SAME(capture_b_re)
                         && `SAME(capture_b_im);

  assign readout_equal = `SAME(readout_active) && `SAME(readout_count) && `SAME(readout_last)
                         && `SAME(readout_diagonal) && `SAME(readout_column) && `SAME(readout_subband)
                         && `SAME(element_valid) && `SAME(element_diagonal) && `SAME(element_last)
                         && `SAME(element_re) && `SAME(element_row)
                         && `SAME(element_column) && `SAME(element_subband)
                         && `SAME(exponent_flags) && `SAME(flags_final) && `SAME(flags_subband)
                         && `SAME(search_exponent) && `SAME(search_final) && `SAME(search_subband);

  assign round_equal = `SAME(round_exponent) && `SAME(round_bias)
                       && `SAME(biased_valid) && `SAME(biased_re) && `SAME(biased_row)
                       && `SAME(biased_column) && `SAME(coarse_valid) && `SAME(coarse_re)
                       && `SAME(coarse_row) && `SAME(coarse_column) && `SAME(fine_valid) && `SAME(fine_re)
                       && `SAME(fine_row) && `SAME(fine_column)
                       && `SAME(write_select) && `SAME(write_row) && `SAME(round_bank) && `SAME(round_base)
                       && `SAME(round_subband) && `SAME(best_diagonal) && `SAME(best_row)
                       && `SAME(finishing);

  // Lane 0's imaginary capture of A and the imaginary values behind it
  // differ between the copies outside the readout of row 0.
  logic lane_im_equal;
  logic element_im_equal;
  logic biased_im_equal;
  logic coarse_im_equal;
  logic fine_im_equal;

  assign lane_im_equal = `SAME(capture_a_im[0]);
  assign element_im_equal = `SAME(element_im);
  assign biased_im_equal = `SAME(biased_im);
  assign coarse_im_equal = `SAME(coarse_im);
  assign fine_im_equal = `SAME(fine_im);

  // Rows of column_word loaded with a valid element since their last load in
  // a reset cycle. The gate of column_word is open in reset, when fine_im can
  // differ between the copies, and every row is loaded again before its
  // column is written.
  logic [7:0] fresh = '1;
  logic [7:0] column_rows_equal;

  always_ff @(posedge clk) begin
    if (gold.fine_valid || rst) begin
      fresh[gold.fine_row] <= gold.fine_valid;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : column_rows
    assign column_rows_equal[r] = `SAME(column_word[r]);
  end

`undef SAME

  // reset in the first cycle
  // Both copies power up in the same unknown state, as one chip with and
  // without the change. The configuration holds still from then on, as it
  // does through a covariance phase.
  logic first = 1'b1;
  logic [4:0] first_subbands;
  logic [7:0][4:0] first_port;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first) begin
      first_subbands <= cfg_subbands;
      first_port <= sel_port;
    end
  end

  always_comb begin
    if (first) begin
      assume (rst);
      assume (read_delay == '0);
      assume (read_equal && issue_equal && capture_equal && readout_equal && round_equal);
      assume (lane_im_equal && element_im_equal && biased_im_equal && coarse_im_equal && fine_im_equal);
      assume (column_rows_equal == '1);
      assume (gold_out == mutant_out);
    end else begin
      assume (cfg_subbands == first_subbands && sel_port == first_port);
    end
  end

  // outputs
  always_comb begin
    if (!first) begin
      outputs_equal: assert (gold_out == mutant_out);
    end
  end

`ifndef NO_HELPERS
  // lane 0 writes accumulator A, by pipeline stage
  logic operand_write_a;
  logic first_write_a;
  logic second_write_a;
  logic [36:0] total_im;

  assign operand_write_a = !gold.lane_acc_sel[0] && (gold.lane_acc_op[0] == 2'd1 || gold.lane_acc_op[0] == 2'd2);
  assign first_write_a = !lanes[0].lane.sel_1 && (lanes[0].lane.op_1 == 2'd1 || lanes[0].lane.op_1 == 2'd2);
  assign second_write_a = !lanes[0].lane.sel_2 && (lanes[0].lane.op_2 == 2'd1 || lanes[0].lane.op_2 == 2'd2);
  assign total_im = lane_acc_a[0][ACC_WIDTH +: 37];

  // rows below the one in the fine stage
  logic [7:0] below_fine;

  assign below_fine = (8'd1 << gold.fine_row) - 8'd1;

  always_comb begin
    if (!first) begin
      helper_read: assert (read_equal);
      helper_issue: assert (issue_equal);
      helper_capture: assert (capture_equal);
      helper_readout: assert (readout_equal);
      helper_round: assert (round_equal);

      helper_element_im: assert (!gold.element_valid || element_im_equal);
      helper_biased_im: assert (!gold.biased_valid || biased_im_equal);
      helper_coarse_im: assert (!gold.coarse_valid || coarse_im_equal);
      helper_fine_im: assert (!gold.fine_valid || fine_im_equal);

      // A column is written only after its eight rows have passed the fine
      // stage in order since the last reset.
      helper_column_rows: assert ((column_rows_equal | ~fresh) == '1);
      helper_column_write: assert (gold.write_select == '0 || fresh == '1);
      helper_fine_order: assert (!gold.fine_valid || (fresh & below_fine) == below_fine);
      helper_coarse_order: assert (!gold.coarse_valid || gold.coarse_row == 3'd0
                                   || (gold.fine_valid && gold.fine_row == gold.coarse_row - 3'd1));
      helper_biased_order: assert (!gold.biased_valid || gold.biased_row == 3'd0
                                   || (gold.coarse_valid && gold.coarse_row == gold.biased_row - 3'd1));
      helper_element_order: assert (!(gold.element_valid && !gold.element_diagonal) || gold.element_row == 3'd0
                                    || (gold.biased_valid && gold.biased_row == gold.element_row - 3'd1));
      helper_readout_order: assert (!(gold.readout_active && !gold.readout_diagonal)
                                    || gold.readout_count[2:0] == 3'd0
                                    || (gold.element_valid && !gold.element_diagonal
                                        && gold.element_row == gold.readout_count[2:0] - 3'd1));

      // Row 0 is read in the first readout cycle only.
      helper_readout_count: assert (!gold.readout_active || gold.readout_count <= gold.readout_last);
      helper_row_0: assert (!(gold.readout_active && gold.readout_count == 4'd0) || lane_im_equal);

      // From the upper half of slot 15 to the readout start, lane 0 leaves A
      // alone, so the original's capture still equals A when the readout
      // starts and the mutant loads the same value. Below 8 lanes only.
      helper_half: assert (!(gold.issue_active && gold.half) || gold.delay_capture_a[0] == (gold.slot == 4'd15));
      helper_delay_0: assert (!gold.delay_pass_end[0] || (gold.delay_capture_a[1:0] == 2'b10 && !operand_write_a));
      helper_delay_1: assert (!gold.delay_pass_end[1] || (gold.delay_capture_a[2:1] == 2'b10 && !first_write_a));
      helper_delay_2: assert (!gold.delay_pass_end[2] || (gold.delay_capture_a[3:2] == 2'b10 && !second_write_a));
      helper_delay_3: assert (!gold.delay_pass_end[3] || (!gold.delay_capture_a[3] && gold.capture_a_im[0] == total_im));
    end
  end
`endif

`ifdef ONE_PHASE
  // A single covariance phase, started in the cycle after the reset, on a
  // fixed pseudo-random estimate pattern, while the configuration stays free.
  // With free estimate data one solver call at the depth of the first bank
  // write ran past 12 minutes without an answer.
  logic         second = 1'b0;
  logic [127:0] pattern = 128'h0123456789abcdef_fedcba9876543210;

  always_ff @(posedge clk) begin
    second <= first;
    pattern <= {pattern[126:0], pattern[127] ^ pattern[125] ^ pattern[100] ^ pattern[98]};
  end

  always_comb begin
    if (!first) begin
      assume (!rst);
      assume (cov_start == second);
      assume (est_rd_data == pattern);
    end
  end
`endif

endmodule
