// Subband-level testbench of eigen_engine against vectors from the reference model
module eigen_tb;
  import serpens_pkg::*;

  localparam int WORDS = 1 << 16;
  localparam int HALVES = ROWS_PER_LANE;
  localparam int PERIOD = 8 * HALVES + 5;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // engine
  logic                         eigen_start;
  logic                         eigen_done;
  logic [4:0]                   cfg_subbands;
  logic [1:0]                   cfg_rank;
  logic [4:0]                   cfg_iter;
  logic [MAX_SUBBANDS-1:0][2:0] start_row;
  logic [LANES-1:0][31:0]       lane_a_data;
  logic [LANES-1:0][31:0]       lane_b_data;
  logic [LANES-1:0]             lane_b_own;
  logic [LANES-1:0]             lane_b_conj;
  logic [LANES-1:0]             lane_acc_sel;
  logic [LANES-1:0][1:0]        lane_acc_op;
  logic [LANES-1:0][65:0]       lane_prod;
  logic [LANES-1:0][79:0]       lane_acc_a;
  logic [LANES-1:0][79:0]       lane_acc_b;
  logic [2:0]                   cov_ce;
  logic [2:0]                   cov_we;
  logic [2:0][5:0]              cov_addr;
  logic [2:0][255:0]            cov_wd;
  logic [2:0][255:0]            cov_rd;
  logic                         coef_ce;
  logic                         coef_we;
  logic [5:0]                   coef_addr;
  logic [255:0]                 coef_wd;
  logic                         vec_valid;
  logic [4:0]                   vec_subband;
  logic                         vec_layer;
  logic                         vec_zero;
  logic [255:0]                 vec_data;
  logic [255:0]                 coef_rd;
  logic                         degenerate;
  logic                         vec_update;

  eigen_engine dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .eigen_start(eigen_start),
    .eigen_done(eigen_done),
    .cfg_subbands(cfg_subbands),
    .cfg_rank(cfg_rank),
    .cfg_iter(cfg_iter),
    .start_row(start_row),
    .lane_a_data(lane_a_data),
    .lane_b_data(lane_b_data),
    .lane_b_own(lane_b_own),
    .lane_b_conj(lane_b_conj),
    .lane_acc_sel(lane_acc_sel),
    .lane_acc_op(lane_acc_op),
    .lane_prod(lane_prod),
    .lane_acc_a(lane_acc_a),
    .lane_acc_b(lane_acc_b),
    .cov_ce(cov_ce),
    .cov_we(cov_we),
    .cov_addr(cov_addr),
    .cov_wd(cov_wd),
    .cov_rd(cov_rd),
    .coef_ce(coef_ce),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wd(coef_wd),
    .vec_valid(vec_valid),
    .vec_subband(vec_subband),
    .vec_layer(vec_layer),
    .vec_zero(vec_zero),
    .vec_data(vec_data),
    .degenerate(degenerate),
    .vec_update(vec_update)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    mac_lane lane (
      .clk(clk),
      .rst(rst),
      .test_enable(1'b0),
      .a_data(lane_a_data[l]),
      .b_data(lane_b_data[l]),
      .b_own(lane_b_own[l]),
      .b_conj(lane_b_conj[l]),
      .acc_sel(lane_acc_sel[l]),
      .acc_op(lane_acc_op[l]),
      .prod(lane_prod[l]),
      .acc_a(lane_acc_a[l]),
      .acc_b(lane_acc_b[l])
    );
  end

  // banks
  fakeram7_64x256 cov_bank0 (
    .rd_out(cov_rd[0]),
    .addr_in(cov_addr[0]),
    .we_in(cov_we[0]),
    .wd_in(cov_wd[0]),
    .clk(clk),
    .ce_in(cov_ce[0])
  );

  fakeram7_64x256 cov_bank1 (
    .rd_out(cov_rd[1]),
    .addr_in(cov_addr[1]),
    .we_in(cov_we[1]),
    .wd_in(cov_wd[1]),
    .clk(clk),
    .ce_in(cov_ce[1])
  );

  fakeram7_64x256 cov_bank2 (
    .rd_out(cov_rd[2]),
    .addr_in(cov_addr[2]),
    .we_in(cov_we[2]),
    .wd_in(cov_wd[2]),
    .clk(clk),
    .ce_in(cov_ce[2])
  );

  fakeram7_64x256 coef_bank (
    .rd_out(coef_rd),
    .addr_in(coef_addr),
    .we_in(coef_we),
    .wd_in(coef_wd),
    .clk(clk),
    .ce_in(coef_ce)
  );

  // the coefficient bank is checked through its array after every case
  logic unused_coef_rd;

  assign unused_coef_rd = ^coef_rd;

  task automatic preload(input int bank, input logic [5:0] row, input logic [255:0] data);
    case (bank)
      0: cov_bank0.mem[row] = data;
      1: cov_bank1.mem[row] = data;
      default: cov_bank2.mem[row] = data;
    endcase
  endtask

  // vectors
  logic [255:0] vectors [WORDS];
  string        vector_file;

  // expected events of the running case
  int vec_base;
  int vec_count;
  int vec_seen;
  int coef_seen;
  int scratch_base;
  int scratch_count;
  int scratch_seen;
  int iterate_base;
  int iterate_count;
  int iterate_seen;
  int errors;
  int case_errors;
  logic running;
  logic expect_degenerate;

  // measurements
  longint cycle;
  longint last_update;
  int     last_update_key;
  int     iteration_min;
  int     iteration_max;
  int     deflation_min;
  int     deflation_max;
  int     signs_checked;

  function automatic logic signed [15:0] vector_component(input int index);
    logic [15:0] value;
    value = dut.vector[index / 2][16 * (index % 2) +: 16];
    return signed'(value);
  endfunction

  function automatic logic signed [34:0] product_component(input int index);
    logic [34:0] value;
    value = dut.accumulated[index];
    return signed'(value);
  endfunction

  task automatic fail(input string message);
    errors++;
    case_errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic int lower(input int current, input int value);
    return (current < 0 || value < current) ? value : current;
  endfunction

  function automatic int higher(input int current, input int value);
    return (value > current) ? value : current;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running) begin
      // vector stream and coefficient writes
      if (vec_valid) begin
        if (vec_seen >= vec_count) begin
          fail("unexpected vector");
        end else begin
          if (vec_subband !== vectors[vec_base + 2 * vec_seen][4:0]
              || vec_layer !== vectors[vec_base + 2 * vec_seen][5]
              || vec_zero !== vectors[vec_base + 2 * vec_seen][6]
              || vec_data !== vectors[vec_base + 2 * vec_seen + 1]) begin
            fail($sformatf("vector %0d: subband %0d layer %0d zero %0d data %h, expected %h %h",
                           vec_seen, vec_subband, vec_layer, vec_zero, vec_data,
                           vectors[vec_base + 2 * vec_seen][6:0], vectors[vec_base + 2 * vec_seen + 1]));
          end
        end
        vec_seen <= vec_seen + 1;
      end
      if (coef_ce) begin
        if (coef_seen >= vec_count) begin
          fail("unexpected coefficient write");
        end else if (coef_we !== 1'b1
                     || coef_addr !== {vectors[vec_base + 2 * coef_seen][4:0], vectors[vec_base + 2 * coef_seen][5]}
                     || coef_wd !== vectors[vec_base + 2 * coef_seen + 1]) begin
          fail($sformatf("coefficient write %0d: row %0d data %h", coef_seen, coef_addr, coef_wd));
        end
        coef_seen <= coef_seen + 1;
      end

      // scratch rows
      for (int b = 0; b < 3; b++) begin
        if (cov_ce[b] && cov_we[b]) begin
          if (scratch_seen >= scratch_count) begin
            fail("unexpected covariance write");
          end else if (b != int'(vectors[scratch_base + 2 * scratch_seen][7:6])
                       || cov_addr[b] !== vectors[scratch_base + 2 * scratch_seen][5:0]
                       || cov_wd[b] !== vectors[scratch_base + 2 * scratch_seen + 1]) begin
            fail($sformatf("scratch write %0d: bank %0d row %0d data %h, expected %h %h", scratch_seen, b,
                           cov_addr[b], cov_wd[b], vectors[scratch_base + 2 * scratch_seen][7:0],
                           vectors[scratch_base + 2 * scratch_seen + 1]));
          end
          scratch_seen <= scratch_seen + 1;
        end
      end

      // every iteration vector, its signs and the loop latency
      if (vec_update) begin
        if (iterate_seen >= iterate_count) begin
          fail("unexpected iteration vector");
        end else begin
          if (dut.vector !== vectors[iterate_base + 2 * iterate_seen + 1]) begin
            fail($sformatf("iteration %h: vector %h, expected %h", vectors[iterate_base + 2 * iterate_seen][12:0],
                           dut.vector, vectors[iterate_base + 2 * iterate_seen + 1]));
          end
          for (int i = 0; i < 16; i++) begin
            assert ((vector_component(i) >= 0 || product_component(i) < 0)
                    && (vector_component(i) <= 0 || product_component(i) > 0))
            else fail($sformatf("component %0d changed sign", i));
          end
          signs_checked <= signs_checked + 16;
          if (int'(vectors[iterate_base + 2 * iterate_seen][5:0]) == last_update_key) begin
            iteration_min <= lower(iteration_min, int'(cycle - last_update));
            iteration_max <= higher(iteration_max, int'(cycle - last_update));
          end else if (int'(vectors[iterate_base + 2 * iterate_seen][5:0]) == last_update_key + 32) begin
            deflation_min <= lower(deflation_min, int'(cycle - last_update) - PERIOD);
            deflation_max <= higher(deflation_max, int'(cycle - last_update) - PERIOD);
          end
          last_update <= cycle;
          last_update_key <= int'(vectors[iterate_base + 2 * iterate_seen][5:0]);
        end
        iterate_seen <= iterate_seen + 1;
      end
    end
  end

  // outputs to shared resources while the engine is idle
  task automatic check_idle(input string when);
    if (lane_a_data !== '0 || lane_b_data !== '0 || lane_b_own !== '0 || lane_b_conj !== '0
        || lane_acc_sel !== '0 || lane_acc_op !== '0) begin
      fail({"lane outputs not zero ", when});
    end
    if (cov_ce !== '0 || cov_we !== '0 || cov_addr !== '0 || cov_wd !== '0) begin
      fail({"covariance outputs not zero ", when});
    end
    if (coef_ce !== 1'b0 || coef_we !== 1'b0 || coef_addr !== '0 || coef_wd !== '0) begin
      fail({"coefficient outputs not zero ", when});
    end
  endtask

  int     cases;
  int     index;
  int     passed;
  int     failed;
  longint started;
  longint total_cycles;
  longint total_subbands;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/eigen/eigen_vectors.hex";
    end
    // all ones marks a word the file did not give, also in a two-state simulator
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    if ($isunknown(vectors[0]) || vectors[0] === '1 || vectors[0] == '0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
    cases = int'(vectors[0]);
    index = 1;
    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    running = 1'b0;
    iteration_min = -1;
    iteration_max = -1;
    deflation_min = -1;
    deflation_max = -1;
    signs_checked = 0;
    total_cycles = 0;
    total_subbands = 0;
    rst = 1'b1;
    eigen_start = 1'b0;
    cfg_subbands = 5'd1;
    cfg_rank = 2'd1;
    cfg_iter = 5'd4;
    start_row = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    @(posedge clk);
    #1;
    check_idle("after reset");

    for (int k = 0; k < cases; k++) begin
      logic [255:0] header;
      int subbands;
      int timeout;
      header = vectors[index];
      subbands = int'(header[4:0]);
      cfg_subbands = header[4:0];
      cfg_rank = header[6:5];
      cfg_iter = header[11:7];
      expect_degenerate = header[12];
      vec_count = int'(header[31:16]);
      scratch_count = int'(header[47:32]);
      iterate_count = int'(header[63:48]);
      for (int s = 0; s < MAX_SUBBANDS; s++) begin
        start_row[s] = header[64 + 3 * s +: 3];
      end
      index++;

      // banks: covariance columns, every other row unknown
      for (int b = 0; b < 3; b++) begin
        for (int row = 0; row < 64; row++) begin
          preload(b, 6'(row), 'x);
        end
      end
      for (int s = 0; s < subbands; s++) begin
        for (int c = 0; c < 8; c++) begin
          preload(s % 3, 6'((s / 3) * 8 + c), vectors[index]);
          index++;
        end
      end
      vec_base = index;
      scratch_base = vec_base + 2 * vec_count;
      iterate_base = scratch_base + 2 * scratch_count;
      index = iterate_base + 2 * iterate_count;

      vec_seen = 0;
      coef_seen = 0;
      scratch_seen = 0;
      iterate_seen = 0;
      case_errors = 0;
      last_update = 0;
      last_update_key = -1;
      running = 1'b1;
      eigen_start = 1'b1;
      started = cycle;
      @(posedge clk);
      #1;
      eigen_start = 1'b0;
      timeout = subbands * 1000 + 100;
      while (!eigen_done && timeout > 0) begin
        @(posedge clk);
        #1;
        timeout--;
      end
      if (timeout == 0) begin
        fail("eigen_done never came");
      end
      total_cycles += cycle - started;
      total_subbands += longint'(subbands);
      @(posedge clk);
      #1;
      running = 1'b0;
      if (vec_seen != vec_count || coef_seen != vec_count || scratch_seen != scratch_count
          || iterate_seen != iterate_count) begin
        fail($sformatf("events: %0d/%0d vectors, %0d/%0d coefficient writes, %0d/%0d scratch rows, %0d/%0d iterations",
                       vec_seen, vec_count, coef_seen, vec_count, scratch_seen, scratch_count,
                       iterate_seen, iterate_count));
      end
      for (int v = 0; v < vec_count; v++) begin
        if (coef_bank.mem[{vectors[vec_base + 2 * v][4:0], vectors[vec_base + 2 * v][5]}]
            !== vectors[vec_base + 2 * v + 1]) begin
          fail($sformatf("coefficient row %0d not as expected", {vectors[vec_base + 2 * v][4:0],
                                                                 vectors[vec_base + 2 * v][5]}));
        end
      end
      if (degenerate !== expect_degenerate) begin
        fail($sformatf("degenerate %b, expected %b", degenerate, expect_degenerate));
      end
      repeat (4) @(posedge clk);
      #1;
      check_idle("after eigen_done");
      $display("case %0d: %0d subbands, rank %0d, %0d iterations, %0d cycles (%0.1f a subband), %0d errors", k,
               subbands, cfg_rank, cfg_iter, cycle - started, real'(cycle - started) / subbands, case_errors);
      if (case_errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("LANES %0d: iteration %0d to %0d cycles, deflation %0d to %0d cycles beyond an iteration",
             LANES, iteration_min, iteration_max, deflation_min, deflation_max);
    $display("LANES %0d: %0d cycles for %0d subbands, %0d signs checked", LANES, total_cycles,
             total_subbands, signs_checked);
    if (errors != 0) begin
      $error("eigen_engine: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
