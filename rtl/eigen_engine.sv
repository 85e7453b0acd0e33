// Power iteration and deflation engine
// For every subband we run layer 1 on the covariance columns and, for rank 2, deflate the
// matrix into rows 56 to 63 of the next covariance bank and run layer 2 from there. The MAC
// lanes form every product: the matrix-vector loop, Dr, u and the T column pass. Columns are
// read three cycles ahead of their lane cycle, so the macro read never enters the loop.
module eigen_engine
  import serpens_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,
  input  logic                         eigen_start,
  output logic                         eigen_done,
  input  logic [4:0]                   cfg_subbands,
  input  logic [1:0]                   cfg_rank,
  input  logic [4:0]                   cfg_iter,
  input  logic [MAX_SUBBANDS-1:0][2:0] start_row,

  output logic [LANES-1:0][31:0]       lane_a_data,
  output logic [LANES-1:0][31:0]       lane_b_data,
  output logic [LANES-1:0]             lane_b_own,
  output logic [LANES-1:0]             lane_b_conj,
  output logic [LANES-1:0]             lane_acc_sel,
  output logic [LANES-1:0][1:0]        lane_acc_op,
  input  logic [LANES-1:0][65:0]       lane_prod,
  input  logic [LANES-1:0][79:0]       lane_acc_a,
  input  logic [LANES-1:0][79:0]       lane_acc_b,

  output logic [2:0]                   cov_ce,
  output logic [2:0]                   cov_we,
  output logic [2:0][5:0]              cov_addr,
  output logic [2:0][255:0]            cov_wd,
  input  logic [2:0][255:0]            cov_rd,

  output logic                         coef_ce,
  output logic                         coef_we,
  output logic [5:0]                   coef_addr,
  output logic [255:0]                 coef_wd,

  output logic                         vec_valid,
  output logic [4:0]                   vec_subband,
  output logic                         vec_layer,
  output logic                         vec_zero,
  output logic [255:0]                 vec_data,
  output logic                         degenerate,
  output logic                         vec_update
);

  // schedule
  localparam int HALVES = ROWS_PER_LANE;
  localparam int PASS = 8 * HALVES;
  localparam int PERIOD = PASS + 5;
  localparam int PROLOGUE = PERIOD - 3;
  localparam int NORMALIZE = PASS + 3;
  localparam int DM_STEP = HALVES + 7;
  localparam int U_ISSUE = HALVES + 17;
  localparam int COLUMN_ISSUE = U_ISSUE + 3 + HALVES;
  localparam int DEFLATE_LAST = COLUMN_ISSUE + PASS + 4;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_DR = 2'd1;
  localparam logic [1:0] KIND_U = 2'd2;
  localparam logic [1:0] KIND_COLUMN = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    LOOP,
    DEFLATE,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  subband;
  logic [1:0]  bank;
  logic [5:0]  base;
  logic        layer;
  logic [4:0]  cycle;
  logic [4:0]  iteration;
  logic        prologue;
  logic [5:0]  step;

  logic [1:0]  scratch;
  logic        rank_two;
  logic        last_subband;
  logic        last_iteration;
  logic        finish_seen;

  assign scratch = (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  assign rank_two = (cfg_rank == 2'd2);
  assign last_subband = (subband == cfg_subbands - 5'd1);
  assign last_iteration = (iteration == cfg_iter - 5'd1);

  // iteration vector and its predecessor
  logic [7:0][31:0] vector;
  logic [7:0][31:0] previous;
  logic             vector_zero;
  logic [5:0]       last_lead;

  // covariance column capture
  logic [7:0][31:0] column;
  logic             read_pending;
  logic [1:0]       read_bank;

  // deflation operands, u written under one clock gate a lane half
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][31:0] conj_u;
  /* verilator lint_on MULTIDRIVEN */
  logic [14:0]      reciprocal;

  // lane issue
  logic [LANES-1:0][31:0] a_next;
  logic [LANES-1:0][31:0] b_next;
  logic [LANES-1:0]       conj_next;
  logic [LANES-1:0]       sel_next;
  logic [LANES-1:0][1:0]  op_next;
  logic [1:0]             kind_next;
  logic                   half_next;
  logic [2:0]             index_next;

  logic                   loop_issue;
  logic                   loop_half;
  logic [2:0]             loop_column;
  logic [3:0]             pass_offset;
  logic                   pass_half;
  logic [2:0]             pass_column;
  logic                   u_half;

  assign loop_issue = (state == LOOP) && !prologue && (cycle < 5'(PASS));
  assign loop_half = (HALVES == 2) ? cycle[0] : 1'b0;
  assign loop_column = (HALVES == 2) ? cycle[3:1] : cycle[2:0];
  assign pass_offset = 4'(step - 6'(COLUMN_ISSUE));
  assign pass_half = (HALVES == 2) ? pass_offset[0] : 1'b0;
  assign pass_column = (HALVES == 2) ? pass_offset[3:1] : pass_offset[2:0];
  assign u_half = 1'(step - 6'(U_ISSUE));

  always_comb begin
    a_next = '0;
    b_next = '0;
    conj_next = '0;
    sel_next = '0;
    op_next = '0;
    kind_next = KIND_NONE;
    half_next = 1'b0;
    index_next = '0;

    // matrix-vector product
    if (loop_issue) begin
      for (int l = 0; l < LANES; l++) begin
        for (int h = 0; h < HALVES; h++) begin
          if (l + h * LANES < 8 && loop_half == h[0]) begin
            a_next[l] = column[l + h * LANES];
            b_next[l] = vector[loop_column];
            sel_next[l] = h[0];
            op_next[l] = (loop_column == 3'd0) ? 2'd2 : 2'd1;
          end
        end
      end
    end

    // Dr products, summed into accumulator A of each lane
    if (state == DEFLATE && step < 6'(HALVES)) begin
      kind_next = KIND_DR;
      half_next = step[0];
      for (int l = 0; l < LANES; l++) begin
        for (int h = 0; h < HALVES; h++) begin
          if (l + h * LANES < 8 && step[0] == h[0]) begin
            a_next[l] = vector[l + h * LANES];
            b_next[l] = previous[l + h * LANES];
            conj_next[l] = 1'b1;
            op_next[l] = (h == 0) ? 2'd2 : 2'd1;
          end
        end
      end
    end

    // Y times conj(x)
    if (state == DEFLATE && step >= 6'(U_ISSUE) && step < 6'(U_ISSUE + HALVES)) begin
      kind_next = KIND_U;
      half_next = u_half;
      for (int l = 0; l < LANES; l++) begin
        for (int h = 0; h < HALVES; h++) begin
          if (l + h * LANES < 8 && u_half == h[0]) begin
            a_next[l] = {17'd0, reciprocal};
            b_next[l] = vector[l + h * LANES];
            conj_next[l] = 1'b1;
          end
        end
      end
    end

    // x[r] times u[c]
    if (state == DEFLATE && step >= 6'(COLUMN_ISSUE) && step < 6'(COLUMN_ISSUE + PASS)) begin
      kind_next = KIND_COLUMN;
      half_next = pass_half;
      index_next = pass_column;
      for (int l = 0; l < LANES; l++) begin
        for (int h = 0; h < HALVES; h++) begin
          if (l + h * LANES < 8 && pass_half == h[0]) begin
            a_next[l] = vector[l + h * LANES];
            b_next[l] = conj_u[pass_column];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_a_data <= '0;
      lane_b_data <= '0;
      lane_b_conj <= '0;
      lane_acc_sel <= '0;
      lane_acc_op <= '0;
    end else begin
      lane_a_data <= a_next;
      lane_b_data <= b_next;
      lane_b_conj <= conj_next;
      lane_acc_sel <= sel_next;
      lane_acc_op <= op_next;
    end
  end

  assign lane_b_own = '0;

  // Tags follow the lane operands: entry 2 lines up with lane_prod and entry 3 with the
  // accumulators.
  logic [4:0][1:0] tag_kind;
  logic [4:0]      tag_half;
  logic [4:0][2:0] tag_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_kind <= '0;
      tag_half <= '0;
      tag_index <= '0;
    end else begin
      tag_kind <= {tag_kind[3:0], kind_next};
      tag_half <= {tag_half[3:0], half_next};
      tag_index <= {tag_index[3:0], index_next};
    end
  end

  // normalizer on the accumulators
  logic [15:0][34:0] accumulated;
  logic [15:0][15:0] normalized;
  logic [5:0]        normal_lead;
  logic              normal_zero;
  logic              normal_load;
  logic              normal_done;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (r < LANES) begin
        accumulated[2 * r] = lane_acc_a[r % LANES][34:0];
        accumulated[2 * r + 1] = lane_acc_a[r % LANES][74:40];
      end else begin
        accumulated[2 * r] = lane_acc_b[r % LANES][34:0];
        accumulated[2 * r + 1] = lane_acc_b[r % LANES][74:40];
      end
    end
  end

  assign normal_load = (state == LOOP) && !prologue && (cycle == 5'(NORMALIZE));
  assign normal_done = (state == LOOP) && !prologue && (cycle == 5'(PERIOD - 1));

  eigen_normalizer normalizer (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .load(normal_load),
    .word(accumulated),
    .result(normalized),
    .lead(normal_lead),
    .zero(normal_zero)
  );

  // loop reads, three cycles ahead of the lane cycle that takes the column
  logic       read_wrap;
  logic [4:0] read_ahead;
  logic       loop_read;
  logic [2:0] loop_read_column;

  assign read_wrap = (cycle >= 5'(PROLOGUE));
  assign read_ahead = read_wrap ? cycle - 5'(PROLOGUE) : cycle + 5'd3;
  assign loop_read = (state == LOOP) && (read_ahead < 5'(PASS)) && (HALVES == 1 || !read_ahead[0])
                     && (!read_wrap || prologue || !last_iteration);
  assign loop_read_column = (HALVES == 2) ? read_ahead[3:1] : read_ahead[2:0];

  // covariance bank ports
  logic [2:0]       ce_next;
  logic [2:0]       we_next;
  logic [2:0][5:0]  addr_next;
  logic [2:0]       ce_reg;
  logic [2:0]       we_reg;
  logic [2:0][5:0]  addr_reg;
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][31:0] write_data;
  /* verilator lint_on MULTIDRIVEN */
  logic             scratch_write;
  logic             pass_write;

  always_comb begin
    ce_next = '0;
    we_next = '0;
    addr_next = '0;
    for (int b = 0; b < 3; b++) begin
      if (loop_read && !layer && bank == 2'(b)) begin
        ce_next[b] = 1'b1;
        addr_next[b] = base + {3'd0, loop_read_column};
      end
      if (loop_read && layer && scratch == 2'(b)) begin
        ce_next[b] = 1'b1;
        addr_next[b] = {3'b111, loop_read_column};
      end
      if (kind_next == KIND_COLUMN && !half_next && bank == 2'(b)) begin
        ce_next[b] = 1'b1;
        addr_next[b] = base + {3'd0, index_next};
      end
      if (pass_write && scratch == 2'(b)) begin
        ce_next[b] = 1'b1;
        we_next[b] = 1'b1;
        addr_next[b] = {3'b111, tag_index[4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_reg <= '0;
      we_reg <= '0;
      addr_reg <= '0;
      scratch_write <= 1'b0;
      read_pending <= 1'b0;
      read_bank <= '0;
    end else begin
      ce_reg <= ce_next;
      we_reg <= we_next;
      addr_reg <= addr_next;
      scratch_write <= pass_write;
      read_pending <= |(ce_reg & ~we_reg);
      read_bank <= (ce_reg[2] & ~we_reg[2]) ? 2'd2 : ((ce_reg[1] & ~we_reg[1]) ? 2'd1 : 2'd0);
    end
  end

  logic column_clk;

  clock_gate u_gate_column (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= cov_rd[read_bank];
  end

  assign cov_ce = ce_reg;
  assign cov_we = we_reg;
  assign cov_addr = addr_reg;

  // Write data goes to all three banks: the engine owns them for the whole phase, and the
  // data register is cleared when the phase ends.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      cov_wd[b] = write_data;
    end
  end

  // Dr across the lanes
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;

  logic [PAIRS-1:0][35:0] dr_pair;
  logic [QUADS-1:0][35:0] dr_quad;
  logic signed [35:0] dr;
  logic [2:0]         dr_stage;
  logic               dr_sum;

  assign dr_sum = (tag_kind[3] == KIND_DR) && (tag_half[3] == 1'(HALVES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_stage <= '0;
    end else begin
      dr_stage <= {dr_stage[1:0], dr_sum};
    end
  end

  logic dr_pair_clk;
  logic dr_clk;

  clock_gate u_gate_dr_pair (
    .clk         (clk),
    .enable      (dr_sum | rst),
    .test_enable (test_enable),
    .gated_clk   (dr_pair_clk)
  );

  clock_gate u_gate_dr (
    .clk         (clk),
    .enable      (dr_stage[0] | dr_stage[1] | rst),
    .test_enable (test_enable),
    .gated_clk   (dr_clk)
  );

  always_ff @(posedge dr_pair_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      dr_pair[i] <= lane_acc_a[2 * i][35:0]
                    + (2 * i + 1 < LANES ? lane_acc_a[(2 * i + 1) % LANES][35:0] : 36'd0);
    end
  end

  always_ff @(posedge dr_clk) begin
    if (dr_stage[0]) begin
      for (int q = 0; q < QUADS; q++) begin
        dr_quad[q] <= dr_pair[2 * q] + (2 * q + 1 < PAIRS ? dr_pair[(2 * q + 1) % PAIRS] : 36'd0);
      end
    end
    if (dr_stage[1]) begin
      dr <= dr_quad[0] + (QUADS > 1 ? dr_quad[QUADS - 1] : 36'd0);
    end
  end

  // Dm and the T shift
  // Products x[r] u[c] stay within 2^29, so every shift from 31 up rounds to zero and n
  // is clamped to 31.
  logic        dr_ready;
  logic        dr_skip;
  logic [5:0]  dr_lead_next;
  logic [5:0]  dr_lead;
  logic        dm_ready;
  logic [16:0] dm;
  logic [4:0]  t_shift;
  logic [29:0] t_mask;
  logic signed [7:0] shift_raw;
  logic [16:0] dm_shifted;
  logic [4:0]  t_shift_next;
  logic        dm_step;
  logic        dm_clk;

  assign dr_ready = dr_stage[2];
  assign dr_skip = dr[35] || (dr == 36'sd0);
  assign dm_step = (state == DEFLATE) && (step == 6'(DM_STEP));

  always_comb begin
    dr_lead_next = '0;
    for (int i = 0; i < 33; i++) begin
      if (dr[i]) begin
        dr_lead_next = 6'(i);
      end
    end
  end

  assign dm_shifted = 17'({dr[32:0], 16'd0} >> dr_lead);
  assign shift_raw = 8'(dr_lead) + 8'sd13 - 8'(last_lead);
  assign t_shift_next = shift_raw[7] ? 5'd0 : ((shift_raw > 8'sd31) ? 5'd31 : shift_raw[4:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      dm_ready <= 1'b0;
    end else begin
      dm_ready <= dm_step;
    end
  end

  always_ff @(posedge clk) begin
    if (dr_ready) begin
      dr_lead <= dr_lead_next;
    end
  end

  clock_gate u_gate_dm (
    .clk         (clk),
    .enable      (dm_step | rst),
    .test_enable (test_enable),
    .gated_clk   (dm_clk)
  );

  always_ff @(posedge dm_clk) begin
    dm <= 17'((18'(dm_shifted) + 18'd1) >> 1);
    t_shift <= t_shift_next;
    for (int i = 0; i < 30; i++) begin
      t_mask[i] <= (i + 2 <= int'(t_shift_next));
    end
  end

  eigen_divider divider (
    .clk(clk),
    .rst(rst),
    .load(dm_ready),
    .divisor(dm),
    .reciprocal(reciprocal)
  );

  // u = rhaz(conj(x) Y, 14), held for the column pass
  function automatic logic [15:0] round_fourteen(input logic [32:0] value);
    return 16'(({value[32], value} + 34'd8192 - 34'(value[32])) >> 14);
  endfunction

  for (genvar h = 0; h < HALVES; h++) begin : conj_u_halves
    logic conj_u_clk;

    clock_gate u_gate_conj_u (
      .clk         (clk),
      .enable      (((tag_kind[2] == KIND_U) && (tag_half[2] == 1'(h))) | rst),
      .test_enable (test_enable),
      .gated_clk   (conj_u_clk)
    );

    for (genvar l = 0; l < LANES && l + h * LANES < 8; l++) begin : lanes
      always_ff @(posedge conj_u_clk) begin
        conj_u[l + h * LANES] <= {round_fourteen(lane_prod[l][65:33]), round_fourteen(lane_prod[l][32:0])};
      end
    end
  end

  // T = rhaz(x[r] u[c], n), then Q2 = sat16(R - T)
  // With q and g the quotient and guard bit of the shifted product, T is q plus the rounding
  // of g, so R - T is formed in one adder as R + ~q + ~(g & round). Because R fits 16 bits,
  // the shifted product is clamped to 18 bits first: any larger T saturates Q2 the same way.
  logic [LANES-1:0][1:0][17:0] guard_value;
  logic [LANES-1:0][1:0]       guard_sticky;
  logic [LANES-1:0][1:0]       guard_negative;
  logic [LANES-1:0][1:0][17:0] difference;
  logic [LANES-1:0][1:0]       round_up;
  logic [LANES-1:0][1:0]       carry_in;
  logic [LANES-1:0][31:0] column_half;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int part = 0; part < 2; part++) begin
        round_up[l][part] = !(guard_negative[l][part] && !guard_sticky[l][part]);
        carry_in[l][part] = !(guard_value[l][part][0] && round_up[l][part]);
      end
    end
  end

  function automatic logic signed [17:0] clamp(input logic signed [31:0] value);
    logic signed [17:0] limited;
    if (value > 32'sd131071) begin
      limited = 18'sd131071;
    end else if (value < -32'sd131072) begin
      limited = -18'sd131072;
    end else begin
      limited = value[17:0];
    end
    return limited;
  endfunction

  // R + ~q + carry as one add, with the carry entering below the lowest bit
  function automatic logic signed [17:0] subtract_rounded(input logic [15:0] r, input logic [17:1] quotient,
                                                          input logic carry);
    return signed'({{2{r[15]}}, r}) + signed'(~quotient) + signed'(18'(carry));
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    logic [15:0] limited;
    if (value > 18'sd32767) begin
      limited = 16'h7fff;
    end else if (value < -18'sd32768) begin
      limited = 16'h8000;
    end else begin
      limited = value[15:0];
    end
    return limited;
  endfunction

  logic guard_clk;
  logic difference_clk;

  clock_gate u_gate_guard (
    .clk         (clk),
    .enable      ((tag_kind[2] == KIND_COLUMN) | rst),
    .test_enable (test_enable),
    .gated_clk   (guard_clk)
  );

  clock_gate u_gate_difference (
    .clk         (clk),
    .enable      ((tag_kind[3] == KIND_COLUMN) | rst),
    .test_enable (test_enable),
    .gated_clk   (difference_clk)
  );

  // R of the rows that each lane holds, taken a stage early to keep the half select off the
  // adder
  always_ff @(posedge guard_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < HALVES; h++) begin
        if (l + h * LANES < 8 && tag_half[2] == h[0]) begin
          column_half[l] <= column[l + h * LANES];
        end
      end
    end
  end

  always_ff @(posedge guard_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int part = 0; part < 2; part++) begin
        guard_value[l][part] <= clamp(32'(signed'({lane_prod[l][33 * part +: 33], 1'b0}) >>> t_shift));
        guard_sticky[l][part] <= |(lane_prod[l][33 * part +: 30] & t_mask);
        guard_negative[l][part] <= lane_prod[l][33 * part + 32];
      end
    end
  end

  always_ff @(posedge difference_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int part = 0; part < 2; part++) begin
        difference[l][part] <= subtract_rounded(column_half[l][16 * part +: 16], guard_value[l][part][17:1],
                                                carry_in[l][part]);
      end
    end
  end

  // write data, a clock gate for each lane half
  for (genvar h = 0; h < HALVES; h++) begin : write_data_halves
    logic write_data_clk;

    clock_gate u_gate_write_data (
      .clk         (clk),
      .enable      (((tag_kind[4] == KIND_COLUMN) && (tag_half[4] == 1'(h))) | finish_seen | rst),
      .test_enable (test_enable),
      .gated_clk   (write_data_clk)
    );

    for (genvar l = 0; l < LANES && l + h * LANES < 8; l++) begin : lanes
      always_ff @(posedge write_data_clk) begin
        if (rst || finish_seen) begin
          write_data[l + h * LANES] <= '0;
        end else begin
          for (int part = 0; part < 2; part++) begin
            write_data[l + h * LANES][16 * part +: 16] <= saturate(difference[l][part]);
          end
        end
      end
    end
  end

  assign pass_write = (tag_kind[4] == KIND_COLUMN) && (tag_half[4] == 1'(HALVES - 1));

  // layer 2 start row, taken as each diagonal element is written
  logic [2:0]         scratch_row;
  logic signed [15:0] scratch_diagonal;
  logic signed [15:0] best_diagonal;
  logic [2:0]         best_row;

  assign scratch_diagonal = write_data[scratch_row][15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_row <= '0;
    end else if (pass_write) begin
      scratch_row <= tag_index[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_diagonal <= '0;
      best_row <= '0;
    end else if (scratch_write) begin
      if (scratch_row == 3'd0 || scratch_diagonal > best_diagonal) begin
        best_diagonal <= scratch_diagonal;
        best_row <= scratch_row;
      end
    end
  end

  // start vector
  logic [2:0]       start_index;
  logic [7:0][31:0] start_vector;

  assign start_index = layer ? best_row : start_row[subband];

  always_comb begin
    start_vector = '0;
    start_vector[start_index] = 32'd8192;
  end

  // vector registers
  logic start_load;
  logic vector_clk;
  logic previous_clk;

  assign start_load = (state == LOOP) && prologue && (cycle == 5'(PERIOD - 1));

  clock_gate u_gate_vector (
    .clk         (clk),
    .enable      (normal_done | start_load | rst),
    .test_enable (test_enable),
    .gated_clk   (vector_clk)
  );

  clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (normal_done | rst),
    .test_enable (test_enable),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (rst) begin
      vector <= '0;
    end else if (normal_done) begin
      vector <= normalized;
    end else begin
      vector <= start_vector;
    end
  end

  always_ff @(posedge previous_clk) begin
    if (rst) begin
      vector_zero <= 1'b0;
      previous <= '0;
      last_lead <= 6'd13;
    end else begin
      vector_zero <= normal_zero;
      previous <= vector;
      last_lead <= normal_lead;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_update <= 1'b0;
    end else begin
      vec_update <= normal_done;
    end
  end

  // sequencing
  logic layer_end;
  logic skip;

  assign layer_end = normal_done && last_iteration;
  assign skip = (state == DEFLATE) && dr_ready && dr_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      subband <= '0;
      bank <= '0;
      base <= '0;
      layer <= 1'b0;
      cycle <= '0;
      iteration <= '0;
      prologue <= 1'b0;
      step <= '0;
      finish_seen <= 1'b0;
      eigen_done <= 1'b0;
    end else begin
      finish_seen <= (state == FINISH);
      eigen_done <= finish_seen;
      case (state)
        IDLE: begin
          if (eigen_start) begin
            state <= LOOP;
            subband <= '0;
            bank <= '0;
            base <= '0;
            layer <= 1'b0;
            prologue <= 1'b1;
            cycle <= 5'(PROLOGUE);
          end
        end
        LOOP: begin
          if (cycle == 5'(PERIOD - 1)) begin
            cycle <= '0;
            if (prologue) begin
              prologue <= 1'b0;
              iteration <= '0;
            end else if (!last_iteration) begin
              iteration <= iteration + 5'd1;
            end else if (!layer && rank_two) begin
              state <= DEFLATE;
              step <= '0;
            end else if (last_subband) begin
              state <= FINISH;
            end else begin
              subband <= subband + 5'd1;
              bank <= scratch;
              base <= (bank == 2'd2) ? base + 6'd8 : base;
              layer <= 1'b0;
              prologue <= 1'b1;
              cycle <= 5'(PROLOGUE);
            end
          end else begin
            cycle <= cycle + 5'd1;
          end
        end
        DEFLATE: begin
          step <= step + 6'd1;
          if (skip && last_subband) begin
            state <= FINISH;
          end else if (skip) begin
            state <= LOOP;
            subband <= subband + 5'd1;
            bank <= scratch;
            base <= (bank == 2'd2) ? base + 6'd8 : base;
            layer <= 1'b0;
            prologue <= 1'b1;
            cycle <= 5'(PROLOGUE);
          end else if (step == 6'(DEFLATE_LAST)) begin
            state <= LOOP;
            layer <= 1'b1;
            prologue <= 1'b1;
            cycle <= 5'(PROLOGUE);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // vector stream and coefficient writes, a cycle after the layer's last vector
  logic       emit;
  logic [4:0] emit_subband;
  logic       emit_layer;
  logic [5:0] coef_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= 1'b0;
      emit_subband <= '0;
      emit_layer <= 1'b0;
      vec_valid <= 1'b0;
      vec_subband <= '0;
      vec_layer <= 1'b0;
      vec_zero <= 1'b0;
      coef_row <= '0;
      degenerate <= 1'b0;
    end else begin
      emit <= layer_end;
      emit_subband <= subband;
      emit_layer <= layer;
      vec_valid <= emit || skip;
      coef_row <= '0;
      if (emit) begin
        vec_subband <= emit_subband;
        vec_layer <= emit_layer;
        vec_zero <= vector_zero;
        coef_row <= {emit_subband, emit_layer};
      end else if (skip) begin
        vec_subband <= subband;
        vec_layer <= 1'b1;
        vec_zero <= 1'b1;
        coef_row <= {subband, 1'b1};
      end
      if (state == IDLE && eigen_start) begin
        degenerate <= 1'b0;
      end else if ((emit && vector_zero) || skip) begin
        degenerate <= 1'b1;
      end
    end
  end

  // vector word, cleared after a skipped layer and when the phase ends
  logic vec_data_clk;

  clock_gate u_gate_vec_data (
    .clk         (clk),
    .enable      (emit | skip | finish_seen | rst),
    .test_enable (test_enable),
    .gated_clk   (vec_data_clk)
  );

  always_ff @(posedge vec_data_clk) begin
    if (rst || !emit) begin
      vec_data <= '0;
    end else begin
      vec_data <= vector;
    end
  end

  // accumulator bits above the value range, and B accumulators that hold no row
  logic unused_accumulator;

  always_comb begin
    unused_accumulator = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      unused_accumulator = unused_accumulator ^ (^lane_acc_a[l][79:75]) ^ (^lane_acc_a[l][39:36]);
      unused_accumulator = unused_accumulator ^ (^lane_acc_b[l]);
    end
  end

  // The coefficient word is the vector register, which is cleared when the phase ends, so the
  // bank sees zero data once the quantizer owns it.
  assign coef_ce = vec_valid;
  assign coef_we = vec_valid;
  assign coef_addr = coef_row;
  assign coef_wd = vec_data;

endmodule
