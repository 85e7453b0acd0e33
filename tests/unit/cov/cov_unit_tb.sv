// Testbench of the ingest, selection and covariance units on real lanes and estimate banks

module cov_unit_tb;
  import serpens_pkg::*;

  localparam int WORDS_MAX = 2432;
  localparam int ENERGY_LINE = 0;
  localparam int GROUP_LINE = 32;
  localparam int PORT_LINE = 33;
  localparam int EXPONENT_LINE = 41;
  localparam int EXPONENT_MIN_LINE = 60;
  localparam int START_LINE = 61;
  localparam int COVARIANCE_LINE = 80;
  localparam int EXPECT_LINES = COVARIANCE_LINE + MAX_SUBBANDS * 8;
  localparam int PHASE_LIMIT = 20000;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // sequencing and configuration
  logic       rst = 1'b1;
  logic       ingest_start = 1'b0;
  logic       select_start = 1'b0;
  logic       cov_start = 1'b0;
  logic [5:0] cfg_ports = 6'd8;
  logic [2:0] cfg_step = 3'd1;
  logic [4:0] cfg_subbands = 5'd1;
  logic       ingest_done;
  logic       energy_done;
  logic       select_done;
  logic       cov_done;

  int cycle;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // estimate stream
  logic         est_valid;
  logic [127:0] est_data;
  logic         est_ready;

  // between the units
  logic         word_valid;
  logic [127:0] word_data;
  logic [4:0]   word_port;
  logic         word_last;
  logic         est_rd_en;
  logic [11:0]  est_rd_addr;
  logic         est_rd_valid;
  logic [127:0] est_rd_data;

  logic [MAX_PORTS-1:0][ENERGY_WIDTH-1:0] energy;
  logic [3:0]                             sel_group;
  logic [7:0][4:0]                        sel_port;

  logic [2:0]                              cov_ce;
  logic [2:0]                              cov_we;
  logic [2:0][5:0]                         cov_addr;
  logic [2:0][255:0]                       cov_wd;
  logic [MAX_SUBBANDS-1:0][EXP_WIDTH-1:0]  exponent;
  logic [EXP_WIDTH-1:0]                    exponent_min;
  logic [MAX_SUBBANDS-1:0][2:0]            start_row;

  // lane buses of both users
  logic [LANES-1:0][31:0] energy_a_data;
  logic [LANES-1:0][31:0] energy_b_data;
  logic [LANES-1:0]       energy_b_own;
  logic [LANES-1:0]       energy_b_conj;
  logic [LANES-1:0]       energy_acc_sel;
  logic [LANES-1:0][1:0]  energy_acc_op;
  logic [LANES-1:0][31:0] cov_a_data;
  logic [LANES-1:0][31:0] cov_b_data;
  logic [LANES-1:0]       cov_b_own;
  logic [LANES-1:0]       cov_b_conj;
  logic [LANES-1:0]       cov_acc_sel;
  logic [LANES-1:0][1:0]  cov_acc_op;
  logic [LANES-1:0][65:0] lane_prod;
  logic [LANES-1:0][79:0] lane_acc_a;
  logic [LANES-1:0][79:0] lane_acc_b;

  // units
  est_ingress u_ingress (
    .clk          (clk),
    .core_clk     (clk),
    .clock_enable (1'b1),
    .test_enable  (1'b0),
    .rst          (rst),
    .rst_timed    (rst),
    .ingest_start (ingest_start),
    .cfg_ports    (cfg_ports),
    .cfg_subbands (cfg_subbands),
    .energy_done  (energy_done),
    .ingest_done  (ingest_done),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_ready    (est_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_port    (word_port),
    .word_last    (word_last),
    .est_rd_en    (est_rd_en),
    .est_rd_addr  (est_rd_addr),
    .est_rd_valid (est_rd_valid),
    .est_rd_data  (est_rd_data)
  );

  energy_acc u_energy (
    .clk          (clk),
    .rst          (rst),
    .ingest_start (ingest_start),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_port    (word_port),
    .word_last    (word_last),
    .lane_a_data  (energy_a_data),
    .lane_b_data  (energy_b_data),
    .lane_b_own   (energy_b_own),
    .lane_b_conj  (energy_b_conj),
    .lane_acc_sel (energy_acc_sel),
    .lane_acc_op  (energy_acc_op),
    .lane_prod    (lane_prod),
    .energy       (energy),
    .energy_done  (energy_done)
  );

  port_select u_select (
    .clk          (clk),
    .rst          (rst),
    .select_start (select_start),
    .cfg_ports    (cfg_ports),
    .cfg_step     (cfg_step),
    .energy       (energy),
    .sel_group    (sel_group),
    .sel_port     (sel_port),
    .select_done  (select_done)
  );

  cov_engine u_cov (
    .clk          (clk),
    .test_enable  (1'b0),
    .rst          (rst),
    .cov_start    (cov_start),
    .cfg_subbands (cfg_subbands),
    .sel_port     (sel_port),
    .est_rd_en    (est_rd_en),
    .est_rd_addr  (est_rd_addr),
    .est_rd_valid (est_rd_valid),
    .est_rd_data  (est_rd_data),
    .lane_a_data  (cov_a_data),
    .lane_b_data  (cov_b_data),
    .lane_b_own   (cov_b_own),
    .lane_b_conj  (cov_b_conj),
    .lane_acc_sel (cov_acc_sel),
    .lane_acc_op  (cov_acc_op),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (cov_ce),
    .cov_we       (cov_we),
    .cov_addr     (cov_addr),
    .cov_wd       (cov_wd),
    .exponent     (exponent),
    .exponent_min (exponent_min),
    .start_row    (start_row),
    .cov_done     (cov_done)
  );

  // lanes, OR-combined as at the top
  for (genvar l = 0; l < LANES; l++) begin : lanes
    mac_lane u_lane (
      .clk         (clk),
      .test_enable (1'b0),
      .rst         (rst),
      .a_data  (energy_a_data[l] | cov_a_data[l]),
      .b_data  (energy_b_data[l] | cov_b_data[l]),
      .b_own   (energy_b_own[l] | cov_b_own[l]),
      .b_conj  (energy_b_conj[l] | cov_b_conj[l]),
      .acc_sel (energy_acc_sel[l] | cov_acc_sel[l]),
      .acc_op  (energy_acc_op[l] | cov_acc_op[l]),
      .prod    (lane_prod[l]),
      .acc_a   (lane_acc_a[l]),
      .acc_b   (lane_acc_b[l])
    );
  end

  // case data
  logic [127:0] words [WORDS_MAX];
  logic [255:0] expect_lines [EXPECT_LINES];
  logic [7:0]   case_config [3];
  int           word_count = 0;
  int           subbands = 0;
  int           failures = 0;
  int           case_failures = 0;
  int           gap_percent = 0;

  task automatic fail(input string message);
    failures++;
    case_failures++;
    if (case_failures <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // word source
  int accepted;
  bit feeding;
  int first_accept;
  int last_accept;

  initial begin
    est_valid = 1'b0;
    est_data = '0;
    forever begin
      @(negedge clk);
      if (feeding && accepted < word_count && $urandom_range(99) >= gap_percent) begin
        est_valid = 1'b1;
        est_data = words[accepted];
      end else begin
        est_valid = 1'b0;
        est_data = '0;
      end
    end
  end

  // est_ready follows the model: high from the cycle after ingest_start until
  // the last word is taken
  bit ready_model;

  always @(posedge clk) begin
    if (rst) begin
      ready_model <= 1'b0;
      accepted <= 0;
      first_accept <= 0;
      last_accept <= 0;
    end else begin
      if (est_ready !== ready_model) begin
        fail($sformatf("est_ready %b, expected %b", est_ready, ready_model));
      end
      if (ingest_start) begin
        accepted <= 0;
      end else if (est_valid && est_ready) begin
        if (accepted == 0) begin
          first_accept <= cycle;
        end
        last_accept <= cycle;
        accepted <= accepted + 1;
      end
      if (ingest_start) begin
        ready_model <= 1'b1;
      end else if (est_valid && est_ready && accepted == word_count - 1) begin
        ready_model <= 1'b0;
      end
    end
  end

  // ownership of the shared outputs
  bit ingest_phase = 1'b0;
  bit cov_phase = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (energy_b_data[l] !== '0 || energy_acc_sel[l] !== 1'b0 || energy_acc_op[l] !== 2'd0) begin
          fail($sformatf("energy_acc drives lane %0d beyond its operands", l));
        end
        if ((l >= ANTENNAS || !ingest_phase) && (energy_a_data[l] !== '0 || energy_b_own[l] !== 1'b0 || energy_b_conj[l] !== 1'b0)) begin
          fail($sformatf("energy_acc drives lane %0d outside ingest", l));
        end
        if (!cov_phase && (cov_a_data[l] !== '0 || cov_b_data[l] !== '0 || cov_b_own[l] !== 1'b0 || cov_b_conj[l] !== 1'b0 || cov_acc_sel[l] !== 1'b0 || cov_acc_op[l] !== 2'd0)) begin
          fail($sformatf("cov_engine drives lane %0d outside the covariance phase", l));
        end
      end
      if (!cov_phase && (est_rd_en !== 1'b0 || est_rd_addr !== '0)) begin
        fail("cov_engine reads the estimates outside the covariance phase");
      end
    end
  end

  // covariance banks
  int written [MAX_SUBBANDS * 8];
  int column_cycle [MAX_SUBBANDS];
  int writes;

  function automatic int column_index(input int bank, input logic [5:0] row);
    column_index = (3 * (int'(row) / 8) + bank) * 8 + int'(row) % 8;
  endfunction

  always @(posedge clk) begin
    if (cov_start) begin
      for (int i = 0; i < MAX_SUBBANDS * 8; i++) begin
        written[i] <= 0;
      end
      for (int s = 0; s < MAX_SUBBANDS; s++) begin
        column_cycle[s] <= 0;
      end
      writes <= 0;
    end else if (!rst) begin
      writes <= writes + int'(cov_ce[0] === 1'b1) + int'(cov_ce[1] === 1'b1) + int'(cov_ce[2] === 1'b1);
      for (int b = 0; b < 3; b++) begin
        if (cov_ce[b] === 1'b1) begin
          if (cov_we[b] !== 1'b1) begin
            fail($sformatf("bank %0d enabled without a write", b));
          end else if (!cov_phase || cov_addr[b] >= 6'd56 || column_index(b, cov_addr[b]) >= subbands * 8) begin
            fail($sformatf("bank %0d row %0d written outside the subbands", b, cov_addr[b]));
          end else begin
            written[column_index(b, cov_addr[b])] <= written[column_index(b, cov_addr[b])] + 1;
            if (cov_addr[b] % 8 == 7) begin
              column_cycle[column_index(b, cov_addr[b]) / 8] <= cycle;
            end
            if (cov_wd[b] !== expect_lines[COVARIANCE_LINE + column_index(b, cov_addr[b])]) begin
              fail($sformatf("subband %0d column %0d: %h, expected %h", column_index(b, cov_addr[b]) / 8, cov_addr[b] % 8, cov_wd[b], expect_lines[COVARIANCE_LINE + column_index(b, cov_addr[b])]));
            end
          end
        end else if (cov_ce[b] !== 1'b0 || cov_we[b] !== 1'b0 || cov_addr[b] !== '0 || cov_wd[b] !== '0) begin
          fail($sformatf("bank %0d outputs not zero while idle", b));
        end
      end
    end
  end

  // phase helpers
  localparam int INGEST = 0;
  localparam int SELECT = 1;
  localparam int COVARIANCE = 2;

  function automatic logic done_of(input int phase);
    case (phase)
      INGEST: done_of = ingest_done;
      SELECT: done_of = select_done;
      default: done_of = cov_done;
    endcase
  endfunction

  task automatic wait_for(input int phase, input string name, output int cycles);
    int start;
    start = cycle;
    do begin
      @(posedge clk);
    end while (done_of(phase) !== 1'b1 && cycle - start < PHASE_LIMIT);
    cycles = cycle - start;
    if (done_of(phase) !== 1'b1) begin
      fail($sformatf("no %s", name));
    end
  endtask

  // one report
  task automatic run_case(input string folder, input string name);
    int ingest_cycles;
    int select_cycles;
    int cov_cycles;
    int period_total;

    case_failures = 0;
    $readmemh({folder, "/", name, ".cfg.hex"}, case_config);
    $readmemh({folder, "/", name, ".expect.hex"}, expect_lines);
    subbands = int'(case_config[2]);
    word_count = subbands * POINTS * int'(case_config[0]);
    $readmemh({folder, "/", name, ".in.hex"}, words, 0, word_count - 1);

    // ingest
    @(negedge clk);
    cfg_ports = case_config[0][5:0];
    cfg_step = case_config[1][2:0];
    cfg_subbands = case_config[2][4:0];
    ingest_start = 1'b1;
    ingest_phase = 1'b1;
    feeding = 1'b1;
    @(negedge clk);
    ingest_start = 1'b0;
    wait_for(INGEST, "ingest_done", ingest_cycles);
    feeding = 1'b0;
    if (accepted != word_count) begin
      fail($sformatf("%0d words taken, expected %0d", accepted, word_count));
    end
    if (gap_percent == 0 && last_accept - first_accept != word_count - 1) begin
      fail($sformatf("words taken over %0d cycles, expected %0d", last_accept - first_accept + 1, word_count));
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (p < int'(cfg_ports) && energy[p] !== expect_lines[ENERGY_LINE + p][ENERGY_WIDTH-1:0]) begin
        fail($sformatf("energy of port %0d: %0d, expected %0d", p, energy[p], expect_lines[ENERGY_LINE + p][ENERGY_WIDTH-1:0]));
      end
    end

    // selection
    @(negedge clk);
    ingest_phase = 1'b0;
    select_start = 1'b1;
    @(negedge clk);
    select_start = 1'b0;
    wait_for(SELECT, "select_done", select_cycles);
    select_cycles++;
    if (sel_group !== expect_lines[GROUP_LINE][3:0]) begin
      fail($sformatf("group %0d, expected %0d", sel_group, expect_lines[GROUP_LINE][3:0]));
    end
    for (int r = 0; r < 8; r++) begin
      if (sel_port[r] !== expect_lines[PORT_LINE + r][4:0]) begin
        fail($sformatf("row %0d port %0d, expected %0d", r, sel_port[r], expect_lines[PORT_LINE + r][4:0]));
      end
    end

    // covariance
    @(negedge clk);
    cov_start = 1'b1;
    cov_phase = 1'b1;
    @(negedge clk);
    cov_start = 1'b0;
    wait_for(COVARIANCE, "cov_done", cov_cycles);
    cov_cycles++;
    @(negedge clk);
    cov_phase = 1'b0;
    for (int s = 0; s < MAX_SUBBANDS; s++) begin
      if (exponent[s] !== expect_lines[EXPONENT_LINE + s][EXP_WIDTH-1:0]) begin
        fail($sformatf("exponent of subband %0d: %0d, expected %0d", s, exponent[s], expect_lines[EXPONENT_LINE + s][EXP_WIDTH-1:0]));
      end
      if (start_row[s] !== expect_lines[START_LINE + s][2:0]) begin
        fail($sformatf("start row of subband %0d: %0d, expected %0d", s, start_row[s], expect_lines[START_LINE + s][2:0]));
      end
    end
    if (exponent_min !== expect_lines[EXPONENT_MIN_LINE][EXP_WIDTH-1:0]) begin
      fail($sformatf("smallest exponent %0d, expected %0d", exponent_min, expect_lines[EXPONENT_MIN_LINE][EXP_WIDTH-1:0]));
    end
    for (int i = 0; i < subbands * 8; i++) begin
      if (written[i] != 1) begin
        fail($sformatf("subband %0d column %0d written %0d times", i / 8, i % 8, written[i]));
      end
    end
    if (writes != subbands * 8) begin
      fail($sformatf("%0d bank writes, expected %0d", writes, subbands * 8));
    end

    period_total = column_cycle[subbands - 1] - column_cycle[0];
    if (subbands > 1) begin
      $display("%s LANES=%0d ingest %0d select %0d covariance %0d cycles, %0d a subband: %s", name, LANES,
               ingest_cycles, select_cycles, cov_cycles, period_total / (subbands - 1), case_failures == 0 ? "passed" : "FAILED");
    end else begin
      $display("%s LANES=%0d ingest %0d select %0d covariance %0d cycles: %s", name, LANES,
               ingest_cycles, select_cycles, cov_cycles, case_failures == 0 ? "passed" : "FAILED");
    end
  endtask

  // case list
  initial begin
    string folder;
    string name;
    int    list;
    int    count;
    int    passed;
    int    failed;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    list = $fopen({folder, "/cases.txt"}, "r");
    if (list == 0) begin
      $fatal(1, "no case list in %s", folder);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    passed = 0;
    failed = 0;
    while ($fscanf(list, "%s\n", name) == 1) begin
      count = failures;
      run_case(folder, name);
      if (failures == count) begin
        passed++;
      end else begin
        failed++;
      end
      repeat (3) @(negedge clk);
    end
    $fclose(list);

    $display("LANES=%0d gaps=%0d%%: %0d passed, %0d failed", LANES, gap_percent, passed, failed);
    if (passed == 0 || failed != 0) begin
      $fatal(1, "covariance unit test failed");
    end
    $finish;
  end

endmodule
