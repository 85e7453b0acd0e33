// Covariance of the selected group, one subband after another.
// We stage the subband's 32 words (rows 0 to 7, points 0 to 3) in a buffer
// whose rows rotate by one antenna value a slot, run the diagonal pass with
// every lane on its own conjugate, and then the column passes against the
// broadcast conj(h[sel[c]]). Each pass is captured from the accumulators and
// read out one element a cycle, the diagonal into the block exponent search
// and the columns through the rounding pipeline into bank s mod 3. The next
// subband is staged while the last pass drains, so its reads overlap the
// rounding and writing of the last columns.
module cov_engine
  import serpens_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_enable,
  input  logic                                 cov_start,
  input  logic [4:0]                           cfg_subbands,
  input  logic [7:0][4:0]                      sel_port,

  // estimate reads, data three cycles after the request
  output logic                                 est_rd_en,
  output logic [11:0]                          est_rd_addr,
  input  logic                                 est_rd_valid,
  input  logic [127:0]                         est_rd_data,

  // lanes
  output logic [LANES-1:0][31:0]               lane_a_data,
  output logic [LANES-1:0][31:0]               lane_b_data,
  output logic [LANES-1:0]                     lane_b_own,
  output logic [LANES-1:0]                     lane_b_conj,
  output logic [LANES-1:0]                     lane_acc_sel,
  output logic [LANES-1:0][1:0]                lane_acc_op,
  input  logic [LANES-1:0][79:0]               lane_acc_a,
  input  logic [LANES-1:0][79:0]               lane_acc_b,

  // covariance banks
  output logic [2:0]                           cov_ce,
  output logic [2:0]                           cov_we,
  output logic [2:0][5:0]                      cov_addr,
  output logic [2:0][255:0]                    cov_wd,

  // results
  output logic [MAX_SUBBANDS-1:0][EXP_WIDTH-1:0] exponent,
  output logic [EXP_WIDTH-1:0]                 exponent_min,
  output logic [MAX_SUBBANDS-1:0][2:0]         start_row,
  output logic                                 cov_done
);

  // pass plan
  // At 8 lanes the diagonal takes one cycle a slot and a column pass carries
  // two columns, c in accumulator A and c+1 in B on alternate cycles. Below 8
  // lanes every pass takes two cycles a slot, rows under LANES in A and the
  // rest in B, and a column pass carries one column.
  localparam bit WIDE = (ROWS_PER_LANE == 1);
  localparam logic [3:0] LAST_PASS = WIDE ? 4'd4 : 4'd8;
  localparam logic [3:0] READ_AHEAD_SLOT = 4'd13;
  localparam int VALUE_WIDTH = 37;
  localparam int THRESHOLDS = 21;
  localparam int ENTRIES = POINTS * ANTENNAS;

  logic [4:0] last_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_subband <= '0;
    end else if (cov_start) begin
      last_subband <= 5'(cfg_subbands - 5'd1);
    end
  end

  // staging reads
  logic       read_active;
  logic [4:0] read_count;
  logic [4:0] read_subband;
  logic       read_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_subband <= '0;
    end else if (cov_start) begin
      read_active <= 1'b1;
      read_count <= '0;
      read_subband <= '0;
    end else if (read_ahead) begin
      read_active <= 1'b1;
      read_count <= '0;
      read_subband <= read_subband + 5'd1;
    end else if (read_active) begin
      if (read_count == 5'd31) begin
        read_active <= 1'b0;
      end
      read_count <= read_count + 5'd1;
    end
  end

  // word order is point-major, rows fastest
  always_ff @(posedge clk) begin
    if (rst) begin
      est_rd_en <= 1'b0;
      est_rd_addr <= '0;
    end else begin
      est_rd_en <= read_active;
      est_rd_addr <= read_active ? {read_subband, read_count[4:3], sel_port[read_count[2:0]]} : 12'd0;
    end
  end

  // staged words
  // Each word is registered once more with a one-hot row enable, so that the
  // enables of the 512 flops of a row start from registers.
  logic [4:0]   fill_count;
  logic [7:0]   fill_row;
  logic [127:0] fill_word;
  logic         fill_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= '0;
      fill_row <= '0;
      fill_complete <= 1'b0;
    end else if (cov_start) begin
      fill_count <= '0;
      fill_row <= '0;
      fill_complete <= 1'b0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        fill_row[r] <= est_rd_valid & (fill_count[2:0] == 3'(r));
      end
      if (est_rd_valid) begin
        fill_count <= fill_count + 5'd1;
      end
      fill_complete <= est_rd_valid & (fill_count == 5'd31);
    end
  end

  // staged word, clocked only when a read returns
  logic fill_word_clk;

  clock_gate u_gate_fill_word (
    .clk         (clk),
    .enable      ((est_rd_valid & ~cov_start) | rst),
    .test_enable (test_enable),
    .gated_clk   (fill_word_clk)
  );

  always_ff @(posedge fill_word_clk) begin
    if (rst) begin
      fill_word <= '0;
    end else begin
      fill_word <= est_rd_data;
    end
  end

  // staging buffer
  // Entry 4k+a of a row holds point k, antenna a once its four words are in.
  // Rotating by one entry a slot puts the slot's value at entry 0 of every
  // row, and sixteen rotations restore the order for the next pass. Each row
  // has its own clock gate, so a row rotates in reset as well, which is
  // harmless because a subband's fill rewrites every entry before the issue.
  // The rows share no bit, so the eight clocks never drive the same flop.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][ENTRIES-1:0][31:0] stage;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]                    rotate;

  for (genvar r = 0; r < 8; r++) begin : stage_rows
    logic stage_clk;

    clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (fill_row[r] | rotate[r] | rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (fill_row[r]) begin
        stage[r] <= {fill_word, stage[r][ENTRIES-1:ANTENNAS]};
      end else begin
        stage[r] <= {stage[r][0], stage[r][ENTRIES-1:1]};
      end
    end
  end

  // pass issue
  logic       issue_active;
  logic [4:0] issue_subband;
  logic [3:0] pass;
  logic [3:0] slot;
  logic       half;
  logic       diagonal;
  logic       single;
  logic       slot_end;
  logic       pass_end;
  logic [2:0] column;

  assign diagonal = (pass == 4'd0);
  assign single = WIDE & diagonal;
  assign slot_end = single | half;
  assign pass_end = slot_end & (slot == 4'd15);

  // The next subband's first word reaches the buffer in the cycle after the
  // last rotation, when the reads start five cycles before the last issue.
  assign read_ahead = issue_active & (pass == LAST_PASS) & (slot == READ_AHEAD_SLOT) & ~half & (issue_subband != last_subband);

  always_comb begin
    if (WIDE) begin
      column = {2'(pass - 4'd1), half};
    end else begin
      column = 3'(pass - 4'd1);
    end
  end

  // The rotation of the coming cycle is registered, one copy a row, because
  // it enables 4096 flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_subband <= '0;
      pass <= '0;
      slot <= '0;
      half <= 1'b0;
      rotate <= '0;
    end else if (cov_start) begin
      issue_active <= 1'b0;
      pass <= '0;
      slot <= '0;
      half <= 1'b0;
      rotate <= '0;
    end else if (fill_complete) begin
      issue_active <= 1'b1;
      issue_subband <= read_subband;
      pass <= '0;
      slot <= '0;
      half <= 1'b0;
      rotate <= {8{WIDE}};
    end else if (issue_active) begin
      if (slot_end) begin
        half <= 1'b0;
        slot <= slot + 4'd1;
        rotate <= {8{single & (slot != 4'd15)}};
        if (slot == 4'd15) begin
          pass <= pass + 4'd1;
          if (pass == LAST_PASS) begin
            issue_active <= 1'b0;
          end
        end
      end else begin
        half <= 1'b1;
        rotate <= '1;
      end
    end else begin
      rotate <= '0;
    end
  end

  // lane operands
  logic [31:0] broadcast;

  assign broadcast = stage[column][0];

  for (genvar l = 0; l < LANES; l++) begin : lanes
    localparam int UPPER_ROW = l + LANES;
    localparam bit HAS_UPPER = (UPPER_ROW < 8);

    logic [2:0] row;
    logic       active;

    if (HAS_UPPER) begin : upper
      assign row = half ? 3'(UPPER_ROW) : 3'(l);
      assign active = issue_active;
    end else if (WIDE) begin : same
      assign row = 3'(l);
      assign active = issue_active;
    end else begin : lower
      assign row = 3'(l);
      assign active = issue_active & ~half;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_a_data[l] <= '0;
        lane_b_data[l] <= '0;
        lane_b_own[l] <= 1'b0;
        lane_b_conj[l] <= 1'b0;
        lane_acc_sel[l] <= 1'b0;
        lane_acc_op[l] <= 2'd0;
      end else begin
        lane_a_data[l] <= active ? stage[row][0] : 32'd0;
        lane_b_data[l] <= (active & ~diagonal) ? broadcast : 32'd0;
        lane_b_own[l] <= active & diagonal;
        lane_b_conj[l] <= active;
        lane_acc_sel[l] <= active & half;
        if (!active) begin
          lane_acc_op[l] <= 2'd0;
        end else if (slot == 4'd0) begin
          lane_acc_op[l] <= 2'd2;
        end else begin
          lane_acc_op[l] <= 2'd1;
        end
      end
    end
  end

  // capture timing
  // A pass's last term leaves the issue stage four cycles before its
  // accumulator shows the total, and the next pass overwrites it right after,
  // so the capture is timed by a four-stage delay of the issue flags.
  logic [3:0]      delay_capture_a;
  logic [3:0]      delay_capture_b;
  logic [3:0]      delay_pass_end;
  logic [3:0]      delay_diagonal;
  logic [3:0][2:0] delay_column;
  logic [3:0][4:0] delay_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_capture_a <= '0;
      delay_capture_b <= '0;
      delay_pass_end <= '0;
      delay_diagonal <= '0;
      delay_column <= '0;
      delay_subband <= '0;
    end else begin
      delay_capture_a <= {delay_capture_a[2:0], issue_active & (slot == 4'd15) & ~half};
      delay_capture_b <= {delay_capture_b[2:0], issue_active & (slot == 4'd15) & half};
      delay_pass_end <= {delay_pass_end[2:0], issue_active & pass_end};
      delay_diagonal <= {delay_diagonal[2:0], diagonal};
      delay_column <= {delay_column[2:0], (WIDE ? {2'(pass - 4'd1), 1'b0} : 3'(pass - 4'd1))};
      delay_subband <= {delay_subband[2:0], issue_subband};
    end
  end

  // accumulator capture
  logic [LANES-1:0][VALUE_WIDTH-1:0] capture_a_re;
  logic [LANES-1:0][VALUE_WIDTH-1:0] capture_a_im;
  logic [LANES-1:0][VALUE_WIDTH-1:0] capture_b_re;
  logic [LANES-1:0][VALUE_WIDTH-1:0] capture_b_im;

  logic capture_a_clk;
  logic capture_b_clk;

  clock_gate u_gate_capture_a (
    .clk         (clk),
    .enable      (delay_capture_a[3] | rst),
    .test_enable (test_enable),
    .gated_clk   (capture_a_clk)
  );

  clock_gate u_gate_capture_b (
    .clk         (clk),
    .enable      (delay_capture_b[3] | rst),
    .test_enable (test_enable),
    .gated_clk   (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    for (int l = 0; l < LANES; l++) begin
      capture_a_re[l] <= lane_acc_a[l][VALUE_WIDTH-1:0];
      capture_a_im[l] <= lane_acc_a[l][ACC_WIDTH +: VALUE_WIDTH];
    end
  end

  always_ff @(posedge capture_b_clk) begin
    for (int l = 0; l < LANES; l++) begin
      capture_b_re[l] <= lane_acc_b[l][VALUE_WIDTH-1:0];
      capture_b_im[l] <= lane_acc_b[l][ACC_WIDTH +: VALUE_WIDTH];
    end
  end

  // captured elements by column half and row
  logic [15:0][VALUE_WIDTH-1:0] view_re;
  logic [15:0][VALUE_WIDTH-1:0] view_im;

  always_comb begin
    view_re = '0;
    view_im = '0;
    for (int r = 0; r < 8; r++) begin
      if (WIDE) begin
        view_re[r] = capture_a_re[r % LANES];
        view_im[r] = capture_a_im[r % LANES];
        view_re[r + 8] = capture_b_re[r % LANES];
        view_im[r + 8] = capture_b_im[r % LANES];
      end else if (r < LANES) begin
        view_re[r] = capture_a_re[r % LANES];
        view_im[r] = capture_a_im[r % LANES];
      end else begin
        view_re[r] = capture_b_re[r % LANES];
        view_im[r] = capture_b_im[r % LANES];
      end
    end
  end

  // readout
  logic       readout_active;
  logic [3:0] readout_count;
  logic [3:0] readout_last;
  logic       readout_diagonal;
  logic [2:0] readout_column;
  logic [4:0] readout_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_active <= 1'b0;
      readout_count <= '0;
      readout_last <= '0;
      readout_diagonal <= 1'b0;
      readout_column <= '0;
      readout_subband <= '0;
    end else if (cov_start) begin
      readout_active <= 1'b0;
    end else if (delay_pass_end[3]) begin
      readout_active <= 1'b1;
      readout_count <= '0;
      readout_last <= (WIDE && !delay_diagonal[3]) ? 4'd15 : 4'd7;
      readout_diagonal <= delay_diagonal[3];
      readout_column <= delay_column[3];
      readout_subband <= delay_subband[3];
    end else if (readout_active) begin
      if (readout_count == readout_last) begin
        readout_active <= 1'b0;
      end
      readout_count <= readout_count + 4'd1;
    end
  end

  // element register
  logic                          element_valid;
  logic                          element_diagonal;
  logic                          element_last;
  logic [VALUE_WIDTH-1:0]        element_re;
  logic [VALUE_WIDTH-1:0]        element_im;
  logic [2:0]                    element_row;
  logic [2:0]                    element_column;
  logic [4:0]                    element_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      element_valid <= 1'b0;
      element_diagonal <= 1'b0;
      element_last <= 1'b0;
      element_re <= '0;
      element_im <= '0;
      element_row <= '0;
      element_column <= '0;
      element_subband <= '0;
    end else begin
      element_valid <= readout_active;
      element_diagonal <= readout_diagonal;
      element_last <= readout_count == readout_last;
      element_re <= view_re[readout_count];
      element_im <= view_im[readout_count];
      element_row <= readout_count[2:0];
      element_column <= readout_column + {2'b00, readout_count[3]};
      element_subband <= readout_subband;
    end
  end

  // block exponent search
  // e is the smallest exponent with rhaz(D, e) <= 32767, which holds exactly
  // when D < 2^(e+15) - 2^(e-1) (D < 2^15 for e = 0). Each diagonal value
  // sets the flags of the thresholds it reaches, the flags of the eight rows
  // are ORed into a thermometer code, and e is its length.
  function automatic logic [THRESHOLDS-1:0] threshold_flags(input logic [VALUE_WIDTH-1:0] value);
    logic [VALUE_WIDTH:0] limit;
    for (int e = 0; e < THRESHOLDS; e++) begin
      if (e == 0) begin
        limit = (VALUE_WIDTH+1)'(1) << 15;
      end else begin
        limit = ((VALUE_WIDTH+1)'(1) << (e + 15)) - ((VALUE_WIDTH+1)'(1) << (e - 1));
      end
      threshold_flags[e] = ({1'b0, value} >= limit);
    end
  endfunction

  function automatic logic [EXP_WIDTH-1:0] thermometer_length(input logic [THRESHOLDS-1:0] flags);
    logic [THRESHOLDS-1:0] edge_bits;
    edge_bits = flags & ~(flags >> 1);
    thermometer_length = '0;
    for (int e = 0; e < THRESHOLDS; e++) begin
      if (edge_bits[e]) begin
        thermometer_length = thermometer_length | EXP_WIDTH'(e + 1);
      end
    end
  endfunction

  logic [THRESHOLDS-1:0] exponent_flags;
  logic                  flags_final;
  logic [4:0]            flags_subband;
  logic [EXP_WIDTH-1:0]  search_exponent;
  logic                  search_final;
  logic [4:0]            search_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_flags <= '0;
      flags_final <= 1'b0;
      flags_subband <= '0;
      search_exponent <= '0;
      search_final <= 1'b0;
      search_subband <= '0;
    end else begin
      if (element_valid && element_diagonal) begin
        if (element_row == 3'd0) begin
          exponent_flags <= threshold_flags(element_re);
        end else begin
          exponent_flags <= exponent_flags | threshold_flags(element_re);
        end
      end
      flags_final <= element_valid & element_diagonal & element_last;
      flags_subband <= element_subband;
      search_exponent <= thermometer_length(exponent_flags);
      search_final <= flags_final;
      search_subband <= flags_subband;
    end
  end

  // exponent results and rounding constants
  logic [EXP_WIDTH-1:0] round_exponent;
  logic [20:0]          round_bias;
  logic                 exponent_clk;

  clock_gate u_gate_exponent (
    .clk         (clk),
    .enable      (cov_start | search_final | rst),
    .test_enable (test_enable),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    if (rst) begin
      exponent <= '0;
      exponent_min <= '0;
      round_exponent <= '0;
      round_bias <= '0;
    end else if (cov_start) begin
      exponent <= '0;
      exponent_min <= '0;
    end else begin
      exponent[search_subband] <= search_exponent;
      if (search_subband == 5'd0 || search_exponent < exponent_min) begin
        exponent_min <= search_exponent;
      end
      round_exponent <= search_exponent;
      if (search_exponent == '0) begin
        round_bias <= '0;
      end else begin
        round_bias <= 21'(1) << (search_exponent - EXP_WIDTH'(1));
      end
    end
  end

  // rounding, rhaz(n, e) = (n + 2^(e-1) - [n < 0]) >> e
  function automatic logic [VALUE_WIDTH:0] add_bias(input logic [VALUE_WIDTH-1:0] value, input logic [20:0] bias);
    logic [VALUE_WIDTH:0] extended;
    logic [VALUE_WIDTH:0] offset;
    extended = {value[VALUE_WIDTH-1], value};
    if (value[VALUE_WIDTH-1] && bias != '0) begin
      offset = (VALUE_WIDTH+1)'(bias - 21'd1);
    end else begin
      offset = (VALUE_WIDTH+1)'(bias);
    end
    add_bias = extended + offset;
  endfunction

  logic                 biased_valid;
  logic [VALUE_WIDTH:0] biased_re;
  logic [VALUE_WIDTH:0] biased_im;
  logic [2:0]           biased_row;
  logic [2:0]           biased_column;
  logic                 coarse_valid;
  logic [22:0]          coarse_re;
  logic [22:0]          coarse_im;
  logic [2:0]           coarse_row;
  logic [2:0]           coarse_column;
  logic                 fine_valid;
  logic [15:0]          fine_re;
  logic [15:0]          fine_im;
  logic [2:0]           fine_row;
  logic [2:0]           fine_column;
  logic [4:0]           coarse_shift;

  assign coarse_shift = {round_exponent[4:3], 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      biased_valid <= 1'b0;
      biased_re <= '0;
      biased_im <= '0;
      biased_row <= '0;
      biased_column <= '0;
      coarse_valid <= 1'b0;
      coarse_re <= '0;
      coarse_im <= '0;
      coarse_row <= '0;
      coarse_column <= '0;
      fine_valid <= 1'b0;
      fine_re <= '0;
      fine_im <= '0;
      fine_row <= '0;
      fine_column <= '0;
    end else begin
      biased_valid <= element_valid & ~element_diagonal;
      biased_re <= add_bias(element_re, round_bias);
      biased_im <= add_bias(element_im, round_bias);
      biased_row <= element_row;
      biased_column <= element_column;
      coarse_valid <= biased_valid;
      coarse_re <= 23'($signed(biased_re) >>> coarse_shift);
      coarse_im <= 23'($signed(biased_im) >>> coarse_shift);
      coarse_row <= biased_row;
      coarse_column <= biased_column;
      fine_valid <= coarse_valid;
      fine_re <= 16'(coarse_re >> round_exponent[2:0]);
      fine_im <= 16'(coarse_im >> round_exponent[2:0]);
      fine_row <= coarse_row;
      fine_column <= coarse_column;
    end
  end

  // column assembly and bank write
  logic [7:0][31:0] column_word;
  logic [2:0]       write_select;
  logic [5:0]       write_row;
  logic [1:0]       round_bank;
  logic [5:0]       round_base;
  logic [4:0]       round_subband;
  logic             column_end;
  logic             subband_end;
  logic             column_word_clk;

  assign column_end = fine_valid & (fine_row == 3'd7);
  assign subband_end = column_end & (fine_column == 3'd7);

  clock_gate u_gate_column_word (
    .clk         (clk),
    .enable      (fine_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (column_word_clk)
  );

  always_ff @(posedge column_word_clk) begin
    column_word[fine_row] <= {fine_im, fine_re};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
      write_row <= '0;
      round_bank <= '0;
      round_base <= '0;
      round_subband <= '0;
    end else if (cov_start) begin
      write_select <= '0;
      round_bank <= '0;
      round_base <= '0;
      round_subband <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        write_select[b] <= column_end & (round_bank == 2'(b));
      end
      if (column_end) begin
        write_row <= round_base + {3'b000, fine_column};
      end
      if (subband_end) begin
        round_subband <= round_subband + 5'd1;
        if (round_bank == 2'd2) begin
          round_bank <= 2'd0;
          round_base <= round_base + 6'd8;
        end else begin
          round_bank <= round_bank + 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : banks
    assign cov_ce[b] = write_select[b];
    assign cov_we[b] = write_select[b];
    assign cov_addr[b] = write_row & {6{write_select[b]}};
    assign cov_wd[b] = column_word & {256{write_select[b]}};
  end

  // start row, largest rounded diagonal with ties to the lower row
  logic [15:0] best_diagonal;
  logic [2:0]  best_row;
  logic        larger;
  logic        diagonal_valid;
  logic        start_row_clk;

  assign larger = $signed(fine_re) > $signed(best_diagonal);
  assign diagonal_valid = fine_valid & (fine_row == fine_column);

  clock_gate u_gate_start_row (
    .clk         (clk),
    .enable      (cov_start | diagonal_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (start_row_clk)
  );

  always_ff @(posedge start_row_clk) begin
    if (rst) begin
      best_diagonal <= '0;
      best_row <= '0;
      start_row <= '0;
    end else if (cov_start) begin
      start_row <= '0;
    end else begin
      if (fine_column == 3'd0 || larger) begin
        best_diagonal <= fine_re;
        best_row <= fine_row;
      end
      if (fine_column == 3'd7) begin
        start_row[round_subband] <= larger ? 3'd7 : best_row;
      end
    end
  end

  // completion
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= 1'b0;
      cov_done <= 1'b0;
    end else begin
      finishing <= subband_end & (round_subband == last_subband) & ~cov_start;
      cov_done <= finishing;
    end
  end

  // only the low 37 bits of each accumulator component carry a covariance
  logic unused_accumulators;

  always_comb begin
    unused_accumulators = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      unused_accumulators = unused_accumulators ^ (^lane_acc_a[l][ACC_WIDTH-1:VALUE_WIDTH]) ^ (^lane_acc_a[l][2*ACC_WIDTH-1:ACC_WIDTH+VALUE_WIDTH]);
      unused_accumulators = unused_accumulators ^ (^lane_acc_b[l][ACC_WIDTH-1:VALUE_WIDTH]) ^ (^lane_acc_b[l][2*ACC_WIDTH-1:ACC_WIDTH+VALUE_WIDTH]);
    end
  end

endmodule
