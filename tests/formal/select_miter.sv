// port_select against port_select_mutant, outputs compared every cycle
module select_miter
  import serpens_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   select_start,
  input  logic [5:0]                             cfg_ports,
  input  logic [2:0]                             cfg_step,
  input  logic [MAX_PORTS-1:0][ENERGY_WIDTH-1:0] energy
);

  // two copies on the same inputs
  logic [3:0]      gold_group;
  logic [7:0][4:0] gold_port;
  logic            gold_done;
  logic [3:0]      mutant_group;
  logic [7:0][4:0] mutant_port;
  logic            mutant_done;

  port_select gold (
    .clk          (clk),
    .rst          (rst),
    .select_start (select_start),
    .cfg_ports    (cfg_ports),
    .cfg_step     (cfg_step),
    .energy       (energy),
    .sel_group    (gold_group),
    .sel_port     (gold_port),
    .select_done  (gold_done)
  );

  port_select_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .select_start (select_start),
    .cfg_ports    (cfg_ports),
    .cfg_step     (cfg_step),
    .energy       (energy),
    .sel_group    (mutant_group),
    .sel_port     (mutant_port),
    .select_done  (mutant_done)
  );

  // reset in the first cycle
  // Every register of port_select has a reset, so nothing else is assumed about
  // the power-up state. The reset input stays free afterwards.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // outputs
  always_comb begin
    if (!first) begin
      outputs_equal: assert (gold_group == mutant_group && gold_port == mutant_port && gold_done == mutant_done);
    end
  end

`ifndef NO_HELPERS
  // Everything outside the valid flags and the best-group registers matches.
  logic scan_equal;
  logic pipe_equal;
  logic best_equal;

  assign scan_equal = gold.scanning == mutant.scanning && gold.half == mutant.half && gold.step == mutant.step
                      && gold.group == mutant.group && gold.offset == mutant.offset && gold.row_port == mutant.row_port;
  assign pipe_equal = gold.picked == mutant.picked && gold.picked_valid == mutant.picked_valid
                      && gold.picked_last == mutant.picked_last && gold.picked_group == mutant.picked_group
                      && gold.picked_ports == mutant.picked_ports
                      && gold.quad_sum == mutant.quad_sum && gold.quad_last == mutant.quad_last
                      && gold.quad_group == mutant.quad_group && gold.quad_ports == mutant.quad_ports
                      && gold.group_sum == mutant.group_sum && gold.sum_last == mutant.sum_last
                      && gold.sum_group == mutant.sum_group && gold.sum_ports == mutant.sum_ports
                      && gold.finish == mutant.finish;
  assign best_equal = gold.best_sum == mutant.best_sum && gold.best_group == mutant.best_group
                      && gold.best_ports == mutant.best_ports;

  // first entry the original will still take, in pipeline order
  logic next_group_zero;

  always_comb begin
    if (gold.sum_valid) begin
      next_group_zero = (gold.sum_group == 4'd0);
    end else if (gold.quad_valid) begin
      next_group_zero = (gold.quad_group == 4'd0);
    end else if (gold.picked_valid) begin
      next_group_zero = (gold.picked_group == 4'd0);
    end else if (gold.scanning) begin
      next_group_zero = (gold.group == 4'd0);
    end else begin
      next_group_zero = 1'b1;
    end
  end

  always_comb begin
    if (!first) begin
      helper_scan: assert (scan_equal);
      helper_pipe: assert (pipe_equal);

      // the original pipeline on its own
      helper_picked_last: assert (!gold.picked_last || gold.picked_valid);
      helper_quad_last: assert (!gold.quad_last || gold.quad_valid);
      helper_sum_last: assert (!gold.sum_last || gold.sum_valid);
      helper_picked_first: assert (!(gold.picked_valid && !gold.quad_valid) || gold.picked_group == 4'd0);
      helper_quad_first: assert (!(gold.quad_valid && !gold.sum_valid) || gold.quad_group == 4'd0);
      helper_scan_first: assert (!(gold.scanning && !gold.picked_valid) || gold.group == 4'd0);

      // The copies disagree on the best group only while a group 0 entry is
      // still to come, so it cannot be latched by a finish.
      helper_best: assert (best_equal || (next_group_zero && !gold.finish));
    end
  end
`endif

endmodule
