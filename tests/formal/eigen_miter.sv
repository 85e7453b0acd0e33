// eigen_engine against eigen_engine_mutant, outputs compared every cycle
// The lane results and the covariance read data are free inputs shared by
// both copies. That stands for one set of lanes and banks only while both
// copies issue the same lane operands and bank requests, which the output
// comparison covers.
module eigen_miter
  import serpens_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         eigen_start,
  input  logic [4:0]                   cfg_subbands,
  input  logic [1:0]                   cfg_rank,
  input  logic [4:0]                   cfg_iter,
  input  logic [MAX_SUBBANDS-1:0][2:0] start_row,
  input  logic [LANES-1:0][65:0]       lane_prod,
  input  logic [LANES-1:0][79:0]       lane_acc_a,
  input  logic [LANES-1:0][79:0]       lane_acc_b,
  input  logic [2:0][255:0]            cov_rd
);

  localparam int HALVES = ROWS_PER_LANE;
  localparam logic [5:0] DM_STEP = 6'(HALVES + 7);
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DEFLATE = 2'd2;

  // outputs of one copy
  typedef struct packed {
    logic                   eigen_done;
    logic [LANES-1:0][31:0] lane_a_data;
    logic [LANES-1:0][31:0] lane_b_data;
    logic [LANES-1:0]       lane_b_own;
    logic [LANES-1:0]       lane_b_conj;
    logic [LANES-1:0]       lane_acc_sel;
    logic [LANES-1:0][1:0]  lane_acc_op;
    logic [2:0]             cov_ce;
    logic [2:0]             cov_we;
    logic [2:0][5:0]        cov_addr;
    logic [2:0][255:0]      cov_wd;
    logic                   coef_ce;
    logic                   coef_we;
    logic [5:0]             coef_addr;
    logic [255:0]           coef_wd;
    logic                   vec_valid;
    logic [4:0]             vec_subband;
    logic                   vec_layer;
    logic                   vec_zero;
    logic [255:0]           vec_data;
    logic                   degenerate;
    logic                   vec_update;
  } engine_outputs_t;

  engine_outputs_t gold_out;
  engine_outputs_t mutant_out;

  eigen_engine gold (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .eigen_start  (eigen_start),
    .eigen_done   (gold_out.eigen_done),
    .cfg_subbands (cfg_subbands),
    .cfg_rank     (cfg_rank),
    .cfg_iter     (cfg_iter),
    .start_row    (start_row),
    .lane_a_data  (gold_out.lane_a_data),
    .lane_b_data  (gold_out.lane_b_data),
    .lane_b_own   (gold_out.lane_b_own),
    .lane_b_conj  (gold_out.lane_b_conj),
    .lane_acc_sel (gold_out.lane_acc_sel),
    .lane_acc_op  (gold_out.lane_acc_op),
    .lane_prod    (lane_prod),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (gold_out.cov_ce),
    .cov_we       (gold_out.cov_we),
    .cov_addr     (gold_out.cov_addr),
    .cov_wd       (gold_out.cov_wd),
    .cov_rd       (cov_rd),
    .coef_ce      (gold_out.coef_ce),
    .coef_we      (gold_out.coef_we),
    .coef_addr    (gold_out.coef_addr),
    .coef_wd      (gold_out.coef_wd),
    .vec_valid    (gold_out.vec_valid),
    .vec_subband  (gold_out.vec_subband),
    .vec_layer    (gold_out.vec_layer),
    .vec_zero     (gold_out.vec_zero),
    .vec_data     (gold_out.vec_data),
    .degenerate   (gold_out.degenerate),
    .vec_update   (gold_out.vec_update)
  );

  eigen_engine_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .eigen_start  (eigen_start),
    .eigen_done   (mutant_out.eigen_done),
    .cfg_subbands (cfg_subbands),
    .cfg_rank     (cfg_rank),
    .cfg_iter     (cfg_iter),
    .start_row    (start_row),
    .lane_a_data  (mutant_out.lane_a_data),
    .lane_b_data  (mutant_out.lane_b_data),
    .lane_b_own   (mutant_out.lane_b_own),
    .lane_b_conj  (mutant_out.lane_b_conj),
    .lane_acc_sel (mutant_out.lane_acc_sel),
    .lane_acc_op  (mutant_out.lane_acc_op),
    .lane_prod    (lane_prod),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (mutant_out.cov_ce),
    .cov_we       (mutant_out.cov_we),
    .cov_addr     (mutant_out.cov_addr),
    .cov_wd       (mutant_out.cov_wd),
    .cov_rd       (cov_rd),
    .coef_ce      (mutant_out.coef_ce),
    .coef_we      (mutant_out.coef_we),
    .coef_addr    (mutant_out.coef_addr),
    .coef_wd      (mutant_out.coef_wd),
    .vec_valid    (mutant_out.vec_valid),
    .vec_subband  (mutant_out.vec_subband),
    .vec_layer    (mutant_out.vec_layer),
    .vec_zero     (mutant_out.vec_zero),
    .vec_data     (mutant_out.vec_data),
    .degenerate   (mutant_out.degenerate),
    .vec_update   (mutant_out.vec_update)
  );

  // state of one copy against the other
  logic control_equal;
  logic datapath_equal;
  logic deflation_equal;
  logic result_equal;
  logic divider_equal;

  assign control_equal = gold.state == mutant.state && gold.subband == mutant.subband && gold.bank == mutant.bank
                         && gold.base == mutant.base && gold.layer == mutant.layer && gold.cycle == mutant.cycle
                         && gold.iteration == mutant.iteration && gold.prologue == mutant.prologue
                         && gold.step == mutant.step && gold.finish_seen == mutant.finish_seen
                         && gold.tag_kind == mutant.tag_kind && gold.tag_half == mutant.tag_half
                         && gold.tag_index == mutant.tag_index
                         && gold.ce_reg == mutant.ce_reg && gold.we_reg == mutant.we_reg
                         && gold.addr_reg == mutant.addr_reg && gold.scratch_write == mutant.scratch_write
                         && gold.read_pending == mutant.read_pending && gold.read_bank == mutant.read_bank;

  assign datapath_equal = gold.vector == mutant.vector && gold.previous == mutant.previous
                          && gold.vector_zero == mutant.vector_zero && gold.last_lead == mutant.last_lead
                          && gold.column == mutant.column
                          && gold.normalizer.lead == mutant.normalizer.lead
                          && gold.normalizer.above == mutant.normalizer.above
                          && gold.normalizer.select == mutant.normalizer.select
                          && gold.normalizer.zero == mutant.normalizer.zero;

  assign deflation_equal = gold.dr_stage == mutant.dr_stage && gold.dr_pair == mutant.dr_pair
                           && gold.dr_quad == mutant.dr_quad && gold.dr == mutant.dr
                           && gold.dr_lead == mutant.dr_lead && gold.dm == mutant.dm
                           && gold.t_shift == mutant.t_shift && gold.t_mask == mutant.t_mask
                           && gold.conj_u == mutant.conj_u && gold.column_half == mutant.column_half
                           && gold.guard_value == mutant.guard_value && gold.guard_sticky == mutant.guard_sticky
                           && gold.guard_negative == mutant.guard_negative
                           && gold.difference == mutant.difference && gold.write_data == mutant.write_data
                           && gold.scratch_row == mutant.scratch_row
                           && gold.best_diagonal == mutant.best_diagonal && gold.best_row == mutant.best_row;

  assign result_equal = gold.emit == mutant.emit && gold.emit_subband == mutant.emit_subband
                        && gold.emit_layer == mutant.emit_layer && gold.coef_row == mutant.coef_row;

  assign divider_equal = gold.divider.single == mutant.divider.single
                         && gold.divider.triple == mutant.divider.triple
                         && gold.divider.remainder == mutant.divider.remainder
                         && gold.divider.quotient == mutant.divider.quotient
                         && gold.divider.steps == mutant.divider.steps;

  // reset in the first cycle
  // Both copies power up in the same unknown state, because they model one
  // chip with and without the change. Flops without a reset matter here, and
  // so do the reset flops, which set their enables in the reset cycle.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
      assume (control_equal && datapath_equal && deflation_equal && result_equal);
      assume (divider_equal && gold.dm_ready == mutant.dm_ready && gold_out == mutant_out);
    end
  end

  // outputs
  always_comb begin
    if (!first) begin
      outputs_equal: assert (gold_out == mutant_out);
    end
  end

`ifndef NO_HELPERS
  always_comb begin
    if (!first) begin
      helper_control: assert (control_equal);
      helper_datapath: assert (datapath_equal);
      helper_deflation: assert (deflation_equal);
      helper_result: assert (result_equal);

      // the mutant's load strobe differs only in the idle cycle after a reset
      helper_load_strobe: assert (gold.dm_ready == mutant.dm_ready || gold.state == IDLE);

      // the original loads the divider in the cycle after Dm is formed
      helper_load_step: assert (!(gold.state == DEFLATE && gold.step == DM_STEP + 6'd1) || gold.dm_ready);

      // The dividers may disagree only until that load, and the reciprocal
      // is not taken before it.
      helper_divider: assert (divider_equal || gold.state != DEFLATE || gold.step <= DM_STEP + 6'd1);
    end
  end
`endif

endmodule
