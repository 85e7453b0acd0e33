// Wideband and subband quantization of the layer vectors
//
// During the eigen phase every nonzero layer vector is added, one coefficient
// a cycle, into the exponent-weighted wideband powers, and the strongest
// coefficient of each layer is kept up to date. After quant_start the
// wideband amplitudes are found one coefficient a cycle while the coefficient
// bank rows stream through the quantizer lanes, one row every four cycles with
// the default two lanes. Finished subband words wait in a four-entry queue
// for the report packer, and a subband is started only when it has an entry.
module quantizer
  import serpens_pkg::*;
#(
  parameter int QUANT_LANES = 2
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_enable,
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
  output logic                                   coef_ce,
  output logic [5:0]                             coef_addr,
  input  logic [255:0]                           coef_rd,
  output logic                                   header_valid,
  output logic [1:0][2:0]                        strongest,
  output logic [1:0][7:0][2:0]                   wideband,
  output logic                                   word_valid,
  input  logic                                   word_ready,
  output logic [1:0][7:0][2:0]                   word_phase,
  output logic [1:0][7:0]                        word_amplitude
);

  // Pw is below 2^56 and |x|^2 below 2^30 for normalized vectors
  localparam int PW = 56;
  localparam int SW = 30;
  localparam int QUEUE_DEPTH = 4;

  // A row goes through the lanes in PARTS cycles. Two lanes keep the area
  // down; four halve the time a row takes.
  localparam int PARTS = 8 / QUANT_LANES;
  localparam int PART_BITS = $clog2(PARTS);
  localparam int LANE_BITS = 3 - PART_BITS;

  // power feed, one coefficient a cycle

  // A nonzero vector must come at least eight cycles after the previous
  // nonzero one. The eigen engine gives far more, since a layer vector takes
  // at least four iterations.
  logic [255:0] vector_data;
  logic [3:0]   feed_left;
  logic [2:0]   feed_index;
  logic         feed_layer;
  logic [4:0]   feed_shift;
  logic         feeding;
  logic         vector_accept;

  logic [31:0][EXP_WIDTH-1:0] exponent_table;

  assign exponent_table = {{(32-MAX_SUBBANDS)*EXP_WIDTH{1'b0}}, exponent};
  assign vector_accept = vec_valid && !vec_zero;
  assign feeding = feed_left != '0;

  always_ff @(posedge clk) begin
    if (rst || eigen_start) begin
      feed_left <= '0;
      feed_index <= '0;
      feed_layer <= 1'b0;
      feed_shift <= '0;
    end else if (vector_accept) begin
      feed_left <= 4'd8;
      feed_index <= '0;
      feed_layer <= vec_layer;
      feed_shift <= exponent_table[vec_subband] - exponent_min;
    end else if (feeding) begin
      feed_left <= feed_left - 4'd1;
      feed_index <= feed_index + 3'd1;
    end
  end

  logic vector_data_clk;

  clock_gate u_gate_vector_data (
    .clk         (clk),
    .enable      (vector_accept | feeding | rst),
    .test_enable (test_enable),
    .gated_clk   (vector_data_clk)
  );

  always_ff @(posedge vector_data_clk) begin
    if (vector_accept) begin
      vector_data <= vec_data;
    end else begin
      vector_data <= {32'd0, vector_data[255:32]};
    end
  end

  // coefficient power
  logic               power_valid;
  logic signed [15:0] feed_re;
  logic signed [15:0] feed_im;
  logic [SW-1:0]      square_re;
  logic [SW-1:0]      square_im;
  logic [2:0]         power_index;
  logic               power_layer;
  logic [4:0]         power_shift;
  logic               weight_valid;
  logic [SW-1:0]      power;
  logic [2:0]         weight_index;
  logic               weight_layer;
  logic [4:0]         weight_shift;

  assign feed_re = vector_data[15:0];
  assign feed_im = vector_data[31:16];

  always_ff @(posedge clk) begin
    if (rst || eigen_start) begin
      power_valid <= 1'b0;
      power_index <= '0;
      power_layer <= 1'b0;
      power_shift <= '0;
      weight_valid <= 1'b0;
      weight_index <= '0;
      weight_layer <= 1'b0;
      weight_shift <= '0;
    end else begin
      power_valid <= feeding;
      power_index <= feed_index;
      power_layer <= feed_layer;
      power_shift <= feed_shift;
      weight_valid <= power_valid;
      weight_index <= power_index;
      weight_layer <= power_layer;
      weight_shift <= power_shift;
    end
  end

  always_ff @(posedge clk) begin
    square_re <= SW'(feed_re * feed_re);
    square_im <= SW'(feed_im * feed_im);
    power <= square_re + square_im;
  end

  // Weighted accumulation. The powers of a layer rotate by one place for
  // every coefficient added or read, so the adder and the wideband tests
  // only see place 0, and eight steps bring them back in order. Each layer
  // has a clock gate of its own.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][7:0][PW-1:0] wideband_power;
  /* verilator lint_on MULTIDRIVEN */
  logic [PW-1:0]           weighted;
  logic [1:0][PW-1:0]      accumulated;
  logic                    update_valid;
  logic [PW-1:0]           update_value;
  logic [2:0]              update_index;
  logic                    update_layer;
  logic                    level_active;

  // Both layers get an adder, so the layer select, which fans out to every
  // power register, stays off the adder path.
  assign weighted = PW'(power) << weight_shift;
  assign accumulated[0] = wideband_power[0][0] + weighted;
  assign accumulated[1] = wideband_power[1][0] + weighted;

  for (genvar layer = 0; layer < 2; layer++) begin : wideband_layers
    logic wideband_power_clk;

    clock_gate u_gate_wideband_power (
      .clk         (clk),
      .enable      ((weight_valid ? (weight_layer == 1'(layer)) : level_active) | eigen_start | rst),
      .test_enable (test_enable),
      .gated_clk   (wideband_power_clk)
    );

    always_ff @(posedge wideband_power_clk) begin
      if (rst || eigen_start) begin
        wideband_power[layer] <= '0;
      end else if (weight_valid) begin
        wideband_power[layer] <= {accumulated[layer], wideband_power[layer][7:1]};
      end else begin
        wideband_power[layer] <= {wideband_power[layer][0], wideband_power[layer][7:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || eigen_start) begin
      update_valid <= 1'b0;
      update_value <= '0;
      update_index <= '0;
      update_layer <= 1'b0;
    end else begin
      update_valid <= weight_valid;
      update_value <= accumulated[weight_layer];
      update_index <= weight_index;
      update_layer <= weight_layer;
    end
  end

  // Strongest coefficient. Only the updated coefficient can overtake the
  // current one, since every power only grows.
  logic [1:0][2:0]    best_index;
  logic [1:0][PW-1:0] best_value;
  logic [1:0][PW+1:0] best_triple;
  logic [PW+1:0]      update_triple;

  logic               best_clk;

  assign update_triple = {update_value, 1'b0} + (PW+2)'(update_value);

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (update_valid | eigen_start | rst),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst || eigen_start) begin
      best_index <= '0;
      best_value <= '0;
      best_triple <= '0;
    end else begin
      for (int layer = 0; layer < 2; layer++) begin
        if (update_layer == layer[0]) begin
          if (update_index == best_index[layer]) begin
            best_value[layer] <= update_value;
            best_triple[layer] <= update_triple;
          end else if (update_value > best_value[layer]
                       || (update_value == best_value[layer] && update_index < best_index[layer])) begin
            best_index[layer] <= update_index;
            best_value[layer] <= update_value;
            best_triple[layer] <= update_triple;
          end
        end
      end
    end
  end

  logic accumulating;

  assign accumulating = feeding || power_valid || weight_valid || update_valid;

  // wideband amplitude tests
  function automatic logic [2:0] wideband_level(input logic [PW-1:0] value,
                                                input logic [PW-1:0] peak,
                                                input logic [PW+1:0] triple);
    logic [PW+6:0] wide;
    logic [PW+6:0] wide_triple;
    logic [2:0]    level;
    wide = (PW+7)'(value);
    wide_triple = (PW+7)'(triple);
    if ((wide << 2) >= wide_triple) begin
      level = 3'd7;
    end else if ((wide << 3) >= wide_triple) begin
      level = 3'd6;
    end else if ((wide << 4) >= wide_triple) begin
      level = 3'd5;
    end else if ((wide << 5) >= wide_triple) begin
      level = 3'd4;
    end else if ((wide << 6) >= wide_triple) begin
      level = 3'd3;
    end else if ((wide << 7) >= wide_triple) begin
      level = 3'd2;
    end else if ((wide << 7) >= (PW+7)'(peak)) begin
      level = 3'd1;
    end else begin
      level = 3'd0;
    end
    return level;
  endfunction

  // sequencing
  logic       quant_pending;
  logic [2:0] level_index;
  logic [1:0] layer_zero;
  logic       rows_active;
  logic [4:0] row_subband;
  logic [PART_BITS:0] row_slot;
  logic [2:0] reserved;
  logic       issue_valid;
  logic       issue_layer;
  logic       queue_push;
  logic       queue_pop;
  logic       subband_issue;
  logic       row_issue;
  logic       issue_read;

  assign queue_pop = word_valid && word_ready;
  assign subband_issue = rows_active && row_slot == '0 && reserved != 3'(QUEUE_DEPTH);
  assign row_issue = subband_issue || (rows_active && row_slot == (PART_BITS+1)'(PARTS));
  assign issue_read = !layer_zero[row_slot[PART_BITS]];

  always_ff @(posedge clk) begin
    if (rst) begin
      quant_pending <= 1'b0;
      level_active <= 1'b0;
      level_index <= '0;
      layer_zero <= '0;
      strongest <= '0;
      header_valid <= 1'b0;
      rows_active <= 1'b0;
      row_subband <= '0;
      row_slot <= '0;
    end else begin
      header_valid <= 1'b0;

      if (quant_start) begin
        quant_pending <= 1'b1;
      end

      // start once the last vector is in
      if (quant_pending && !accumulating) begin
        quant_pending <= 1'b0;
        level_active <= 1'b1;
        level_index <= '0;
        for (int layer = 0; layer < 2; layer++) begin
          if (best_value[layer] == '0 || (layer == 1 && cfg_rank != 2'd2)) begin
            layer_zero[layer] <= 1'b1;
            strongest[layer] <= '0;
          end else begin
            layer_zero[layer] <= 1'b0;
            strongest[layer] <= best_index[layer];
          end
        end
      end

      // one coefficient of both layers a cycle
      if (level_active) begin
        level_index <= level_index + 3'd1;
        if (level_index == 3'd7) begin
          level_active <= 1'b0;
          header_valid <= 1'b1;
        end
      end

      // A lane takes the wideband amplitude of its coefficient six cycles
      // after the row read, so the first read may follow the first
      // amplitude by two cycles and still finds coefficient 7 written.
      if (level_active && level_index == 3'd0) begin
        rows_active <= 1'b1;
        row_subband <= '0;
        row_slot <= '0;
      end else if (rows_active) begin
        if (row_slot != '0 || subband_issue) begin
          row_slot <= row_slot + 1'b1;
        end
        if (row_slot == (PART_BITS+1)'(2 * PARTS - 1)) begin
          row_subband <= row_subband + 5'd1;
          if (row_subband == cfg_subbands - 5'd1) begin
            rows_active <= 1'b0;
          end
        end
      end
    end
  end

  // wideband amplitudes
  logic wideband_clk;

  clock_gate u_gate_wideband (
    .clk         (clk),
    .enable      (level_active | rst),
    .test_enable (test_enable),
    .gated_clk   (wideband_clk)
  );

  always_ff @(posedge wideband_clk) begin
    if (rst) begin
      wideband <= '0;
    end else begin
      for (int layer = 0; layer < 2; layer++) begin
        if (layer_zero[layer]) begin
          wideband[layer][level_index] <= '0;
        end else begin
          wideband[layer][level_index] <= wideband_level(wideband_power[layer][0],
                                                         best_value[layer], best_triple[layer]);
        end
      end
    end
  end

  // coefficient bank reads, zero when not reading
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_layer <= 1'b0;
      coef_ce <= 1'b0;
      coef_addr <= '0;
    end else begin
      issue_valid <= row_issue;
      issue_layer <= row_slot[PART_BITS];
      if (row_issue && issue_read) begin
        coef_ce <= 1'b1;
        coef_addr <= {row_subband, row_slot[PART_BITS]};
      end else begin
        coef_ce <= 1'b0;
        coef_addr <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || quant_start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(subband_issue) - 3'(queue_pop);
    end
  end

  // read capture: the macro output goes straight into row_data
  logic         pending_valid;
  logic         pending_layer;
  logic         pending_read;
  logic [255:0] row_data;
  logic         row_valid;
  logic         row_layer;
  logic                 part_busy;
  logic [PART_BITS-1:0] part_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_layer <= 1'b0;
      pending_read <= 1'b0;
      row_valid <= 1'b0;
      row_layer <= 1'b0;
      part_busy <= 1'b0;
      part_count <= '0;
    end else begin
      pending_valid <= issue_valid;
      pending_layer <= issue_layer;
      pending_read <= coef_ce;
      row_valid <= pending_valid;
      if (pending_valid) begin
        row_layer <= pending_layer;
      end
      if (row_valid) begin
        part_busy <= 1'b1;
        part_count <= PART_BITS'(1);
      end else if (part_busy) begin
        part_busy <= part_count != PART_BITS'(PARTS - 1);
        part_count <= part_count + 1'b1;
      end
    end
  end

  logic row_data_clk;

  clock_gate u_gate_row_data (
    .clk         (clk),
    .enable      (pending_read | rst),
    .test_enable (test_enable),
    .gated_clk   (row_data_clk)
  );

  always_ff @(posedge row_data_clk) begin
    row_data <= coef_rd;
  end

  // operands of one part of the row and the strongest coefficient
  localparam int STAGES = 6;

  logic [QUANT_LANES-1:0][31:0] part_data;
  logic [31:0]                  star_data;
  logic                         slot_valid_in;
  logic [PART_BITS-1:0]         slot_part_in;

  assign slot_valid_in = row_valid || part_busy;
  assign slot_part_in = row_valid ? '0 : part_count;
  assign part_data = row_data[32*QUANT_LANES*slot_part_in +: 32*QUANT_LANES];
  assign star_data = row_data[32*strongest[row_layer] +: 32];

  logic [STAGES:1] slot_valid;
  logic [STAGES:1] slot_layer;
  logic [STAGES:1][PART_BITS-1:0] slot_part;
  logic [STAGES:1] slot_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_layer <= '0;
      slot_part <= '0;
      slot_zero <= '0;
    end else begin
      slot_valid <= {slot_valid[STAGES-1:1], slot_valid_in};
      slot_layer <= {slot_layer[STAGES-1:1], row_layer};
      slot_part <= {slot_part[STAGES-1:1], slot_part_in};
      slot_zero <= {slot_zero[STAGES-1:1], row_data == '0};
    end
  end

  logic [QUANT_LANES-1:0][15:0] operand_re;
  logic [QUANT_LANES-1:0][15:0] operand_im;
  logic [QUANT_LANES-1:0][16:0] operand_sum;
  logic signed [15:0]           star_re;
  logic signed [15:0]           star_im;
  logic signed [16:0]           star_sum;
  logic signed [16:0]           star_difference;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < QUANT_LANES; lane++) begin
      operand_re[lane] <= part_data[lane][15:0];
      operand_im[lane] <= part_data[lane][31:16];
      operand_sum[lane] <= 17'($signed(part_data[lane][15:0])) + 17'($signed(part_data[lane][31:16]));
    end
    star_re <= star_data[15:0];
    star_im <= star_data[31:16];
    star_sum <= 17'($signed(star_data[15:0])) + 17'($signed(star_data[31:16]));
    star_difference <= 17'($signed(star_data[15:0])) - 17'($signed(star_data[31:16]));
  end

  // 3 |x[i*]|^2, ready with the lane sums
  logic [SW-1:0] star_square_re;
  logic [SW-1:0] star_square_im;
  logic [31:0]   star_power3;

  always_ff @(posedge clk) begin
    star_square_re <= SW'(star_re * star_re);
    star_square_im <= SW'(star_im * star_im);
    star_power3 <= (32'(star_square_re) << 1) + 32'(star_square_re) + (32'(star_square_im) << 1)
                   + 32'(star_square_im);
  end

  // lanes
  logic [QUANT_LANES-1:0][2:0] lane_level;
  logic [QUANT_LANES-1:0][2:0] lane_phase;
  logic [QUANT_LANES-1:0]      lane_amplitude;

  for (genvar lane = 0; lane < QUANT_LANES; lane++) begin : g_lane
    assign lane_level[lane] = wideband[slot_layer[3]][{slot_part[3], LANE_BITS'(lane)}];

    quantizer_lane u_lane (
      .clk             (clk),
      .operand_re      (operand_re[lane]),
      .operand_im      (operand_im[lane]),
      .operand_sum     (operand_sum[lane]),
      .star_re         (star_re),
      .star_sum        (star_sum),
      .star_difference (star_difference),
      .level           (lane_level[lane]),
      .star_power3     (star_power3),
      .phase           (lane_phase[lane]),
      .amplitude       (lane_amplitude[lane])
    );
  end

  // field masks
  logic                        out_valid;
  logic                        out_layer;
  logic [PART_BITS-1:0]        out_part;
  logic                        out_zero;
  logic [2:0]                  out_star;
  logic [QUANT_LANES-1:0][2:0] field_phase;
  logic [QUANT_LANES-1:0]      field_amplitude;

  assign out_valid = slot_valid[STAGES];
  assign out_layer = slot_layer[STAGES];
  assign out_part = slot_part[STAGES];
  assign out_zero = slot_zero[STAGES];
  assign out_star = strongest[out_layer];

  always_comb begin
    for (int lane = 0; lane < QUANT_LANES; lane++) begin
      if (layer_zero[out_layer] || out_zero) begin
        field_phase[lane] = 3'd0;
        field_amplitude[lane] = 1'b0;
      end else if ({out_part, LANE_BITS'(lane)} == out_star) begin
        field_phase[lane] = 3'd0;
        field_amplitude[lane] = 1'b1;
      end else if (wideband[out_layer][{out_part, LANE_BITS'(lane)}] == 3'd0) begin
        field_phase[lane] = 3'd0;
        field_amplitude[lane] = 1'b0;
      end else begin
        field_phase[lane] = lane_phase[lane];
        field_amplitude[lane] = lane_amplitude[lane];
      end
    end
  end

  // subband word queue
  logic [QUEUE_DEPTH-1:0][1:0][7:0][2:0] queue_phase;
  logic [QUEUE_DEPTH-1:0][1:0][7:0]      queue_amplitude;
  logic [1:0]                            write_pointer;
  logic [1:0]                            read_pointer;
  logic [2:0]                            queue_count;

  logic                                  queue_clk;

  assign queue_push = out_valid && out_layer && out_part == PART_BITS'(PARTS - 1);

  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (out_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int lane = 0; lane < QUANT_LANES; lane++) begin
      queue_phase[write_pointer][out_layer][{out_part, LANE_BITS'(lane)}] <= field_phase[lane];
      queue_amplitude[write_pointer][out_layer][{out_part, LANE_BITS'(lane)}] <= field_amplitude[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || quant_start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  assign word_valid = queue_count != '0;
  assign word_phase = queue_phase[read_pointer];
  assign word_amplitude = queue_amplitude[read_pointer];

endmodule
