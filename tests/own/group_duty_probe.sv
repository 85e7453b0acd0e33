// Load duty of register groups, bound into the units that hold them
`timescale 1ns/1ps

// Counts the edges of the clock a group sits on and, for each part of the
// group, the edges that load it. A part is a slice with a load condition of
// its own, such as one row of the covariance staging buffer.
module group_duty_probe #(
  parameter string GROUP = "",
  parameter int    BITS = 0,
  parameter int    PARTS = 1
) (
  input logic             clk,
  input logic [PARTS-1:0] load
);

  longint edges;
  longint any_loads;
  longint part_loads;
  longint unknown_loads;

  initial begin
    edges = 0;
    any_loads = 0;
    part_loads = 0;
    unknown_loads = 0;
  end

  // Only edges after the first known load count, so the power-on cycles
  // before the reset reaches the unit are left out.
  initial forever begin
    @(posedge clk);
    if (!$isunknown(load) || edges != 0) begin
      edges++;
      if ($isunknown(load)) begin
        unknown_loads++;
      end else begin
        if (load != '0) any_loads++;
        part_loads += $countones(load);
      end
    end
  end

  final begin
    $display("group_duty: %m group=%s bits=%0d parts=%0d edges=%0d any=%0d part_loads=%0d unknown=%0d",
             GROUP, BITS, PARTS, edges, any_loads, part_loads, unknown_loads);
  end

endmodule

// The core's free-running clock, counted as a group whose load is the reset,
// turns the edge counts into shares of the run.
bind serpens_csi group_duty_probe #(.GROUP("core"), .BITS(0)) u_duty_core (
  .clk  (clk),
  .load (rst)
);

// covariance engine
bind cov_engine group_duty_probe #(.GROUP("stage"), .BITS($bits(stage)), .PARTS(8)) u_duty_stage (
  .clk  (clk),
  .load (fill_row | rotate)
);

bind cov_engine group_duty_probe #(.GROUP("fill_word"), .BITS($bits(fill_word))) u_duty_fill_word (
  .clk  (clk),
  .load (est_rd_valid & ~cov_start)
);

bind cov_engine group_duty_probe #(.GROUP("capture_a"), .BITS($bits(capture_a_re) + $bits(capture_a_im)))
  u_duty_capture_a (
  .clk  (clk),
  .load (delay_capture_a[3])
);

bind cov_engine group_duty_probe #(.GROUP("capture_b"), .BITS($bits(capture_b_re) + $bits(capture_b_im)))
  u_duty_capture_b (
  .clk  (clk),
  .load (delay_capture_b[3])
);

bind cov_engine group_duty_probe #(.GROUP("column_word"), .BITS($bits(column_word)), .PARTS(8)) u_duty_column_word (
  .clk  (clk),
  .load ({8{fine_valid}} & (8'd1 << fine_row))
);

bind cov_engine group_duty_probe #(.GROUP("exponent"),
  .BITS($bits(exponent) + $bits(exponent_min) + $bits(round_exponent) + $bits(round_bias))) u_duty_exponent (
  .clk  (clk),
  .load (cov_start | search_final)
);

bind cov_engine group_duty_probe #(.GROUP("start_row"), .BITS($bits(start_row) + $bits(best_diagonal) + $bits(best_row)))
  u_duty_start_row (
  .clk  (clk),
  .load (cov_start | (fine_valid & (fine_row == fine_column)))
);

bind cov_engine group_duty_probe #(.GROUP("exponent_flags"), .BITS($bits(exponent_flags))) u_duty_exponent_flags (
  .clk  (clk),
  .load (element_valid & element_diagonal)
);

// eigen engine
bind eigen_engine group_duty_probe #(.GROUP("column"), .BITS($bits(column))) u_duty_column (
  .clk  (clk),
  .load (read_pending)
);

bind eigen_engine group_duty_probe #(.GROUP("conj_u"), .BITS($bits(conj_u)), .PARTS(2)) u_duty_conj_u (
  .clk  (clk),
  .load ({2{tag_kind[2] == KIND_U}} & {tag_half[2], ~tag_half[2]})
);

bind eigen_engine group_duty_probe #(.GROUP("vec_data"), .BITS($bits(vec_data))) u_duty_vec_data (
  .clk  (clk),
  .load (emit | skip | finish_seen)
);

bind eigen_engine group_duty_probe #(.GROUP("vector"), .BITS($bits(vector) + $bits(vector_zero) + $bits(last_lead)))
  u_duty_vector (
  .clk  (clk),
  .load (normal_done | ((state == LOOP) & prologue & (cycle == 5'(PERIOD - 1))))
);

bind eigen_engine group_duty_probe #(.GROUP("previous"), .BITS($bits(previous))) u_duty_previous (
  .clk  (clk),
  .load (normal_done)
);

bind eigen_engine group_duty_probe #(.GROUP("write_data"), .BITS($bits(write_data)), .PARTS(2)) u_duty_write_data (
  .clk  (clk),
  .load ({2{finish_seen}} | ({2{tag_kind[4] == KIND_COLUMN}} & {tag_half[4], ~tag_half[4]}))
);

bind eigen_engine group_duty_probe #(.GROUP("guard"),
  .BITS($bits(guard_value) + $bits(guard_sticky) + $bits(guard_negative) + $bits(column_half))) u_duty_guard (
  .clk  (clk),
  .load (tag_kind[2] == KIND_COLUMN)
);

bind eigen_engine group_duty_probe #(.GROUP("difference"), .BITS($bits(difference))) u_duty_difference (
  .clk  (clk),
  .load (tag_kind[3] == KIND_COLUMN)
);

bind eigen_engine group_duty_probe #(.GROUP("dr_pair"), .BITS($bits(dr_pair))) u_duty_dr_pair (
  .clk  (clk),
  .load (dr_sum)
);

bind eigen_engine group_duty_probe #(.GROUP("dr_quad"), .BITS($bits(dr_quad) + $bits(dr))) u_duty_dr_quad (
  .clk  (clk),
  .load (dr_stage[0] | dr_stage[1])
);

bind eigen_engine group_duty_probe #(.GROUP("dm"), .BITS($bits(dm) + $bits(t_shift) + $bits(t_mask))) u_duty_dm (
  .clk  (clk),
  .load ((state == DEFLATE) & (step == 6'(DM_STEP)))
);

bind eigen_normalizer group_duty_probe #(.GROUP("select"), .BITS($bits(select) + $bits(above) + $bits(lead) + $bits(zero)))
  u_duty_select (
  .clk  (clk),
  .load (load)
);

// quantizer
bind quantizer group_duty_probe #(.GROUP("wideband_power"), .BITS($bits(wideband_power)), .PARTS(2))
  u_duty_wideband_power (
  .clk  (clk),
  .load ({2{eigen_start}} | (weight_valid ? {weight_layer, ~weight_layer} : {2{level_active}}))
);

bind quantizer group_duty_probe #(.GROUP("vector_data"), .BITS($bits(vector_data))) u_duty_vector_data (
  .clk  (clk),
  .load (vector_accept | feeding)
);

bind quantizer group_duty_probe #(.GROUP("row_data"), .BITS($bits(row_data))) u_duty_row_data (
  .clk  (clk),
  .load (pending_read)
);

bind quantizer group_duty_probe #(.GROUP("queue"), .BITS($bits(queue_phase) + $bits(queue_amplitude)), .PARTS(4))
  u_duty_queue (
  .clk  (clk),
  .load ({4{out_valid}} & (4'd1 << write_pointer))
);

bind quantizer group_duty_probe #(.GROUP("best"), .BITS($bits(best_value) + $bits(best_triple) + $bits(best_index)),
  .PARTS(2)) u_duty_best (
  .clk  (clk),
  .load ({2{eigen_start}} | ({2{update_valid}} & {update_layer, ~update_layer}))
);

bind quantizer group_duty_probe #(.GROUP("wideband"), .BITS($bits(wideband))) u_duty_wideband (
  .clk  (clk),
  .load (level_active)
);

// port energies
bind energy_acc group_duty_probe #(.GROUP("energy"), .BITS($bits(energy)), .PARTS(32)) u_duty_energy (
  .clk  (clk),
  .load ({32{ingest_start}} | ({32{new_valid}} & (32'd1 << new_port)))
);

// ingress, where the port register loads on a port-driven condition and only
// the registered ready can serve as a gate enable
bind est_ingress group_duty_probe #(.GROUP("est_rd_data"), .BITS($bits(est_rd_data))) u_duty_est_rd_data (
  .clk  (clk),
  .load (|read_select_late)
);

bind est_ingress group_duty_probe #(.GROUP("word_data"), .BITS($bits(word_data))) u_duty_word_data (
  .clk  (clk),
  .load (accept)
);

bind est_ingress group_duty_probe #(.GROUP("word_data_ready"), .BITS($bits(word_data))) u_duty_word_data_ready (
  .clk  (clk),
  .load (ready)
);

// lane accumulators
bind mac_lane group_duty_probe #(.GROUP("acc_a"), .BITS($bits(acc_a))) u_duty_acc_a (
  .clk  (clk),
  .load (((op_2 == 2'd1) | (op_2 == 2'd2)) & ~sel_2)
);

bind mac_lane group_duty_probe #(.GROUP("acc_b"), .BITS($bits(acc_b))) u_duty_acc_b (
  .clk  (clk),
  .load (((op_2 == 2'd1) | (op_2 == 2'd2)) & sel_2)
);
