// eigen_engine sends no vector from a reset until it sees eigen_start
// This is the vector stream that the quant miter assumes.
module vector_idle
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

  logic vec_valid;

  eigen_engine engine (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .eigen_start  (eigen_start),
    .eigen_done   (),
    .cfg_subbands (cfg_subbands),
    .cfg_rank     (cfg_rank),
    .cfg_iter     (cfg_iter),
    .start_row    (start_row),
    .lane_a_data  (),
    .lane_b_data  (),
    .lane_b_own   (),
    .lane_b_conj  (),
    .lane_acc_sel (),
    .lane_acc_op  (),
    .lane_prod    (lane_prod),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (),
    .cov_we       (),
    .cov_addr     (),
    .cov_wd       (),
    .cov_rd       (cov_rd),
    .coef_ce      (),
    .coef_we      (),
    .coef_addr    (),
    .coef_wd      (),
    .vec_valid    (vec_valid),
    .vec_subband  (),
    .vec_layer    (),
    .vec_zero     (),
    .vec_data     (),
    .degenerate   (),
    .vec_update   ()
  );

  // eigen_start since the last reset, as in the quant miter
  logic cleared = 1'b0;
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    cleared <= eigen_start | (cleared & ~rst);
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end else begin
      vector_idle: assert (rst || eigen_start || cleared || !vec_valid);
      helper_idle: assert (cleared || (engine.state == 2'd0 && !engine.emit && !vec_valid));
    end
  end

endmodule
