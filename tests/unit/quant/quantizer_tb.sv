// Unit bench for the quantizer and the report packer

module quantizer_tb #(
  parameter int QUANT_LANES = 4
);
  import serpens_pkg::*;

  localparam int MAX_VECTORS = 2 * MAX_SUBBANDS;
  localparam int MAX_WORDS = MAX_SUBBANDS + 1;
  localparam int CASE_CYCLES = 20000;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
  end

  // unit ports
  logic [1:0]                             cfg_rank;
  logic [4:0]                             cfg_subbands;
  logic [3:0]                             sel_group;
  logic [MAX_SUBBANDS-1:0][EXP_WIDTH-1:0] exponent = '0;
  logic [EXP_WIDTH-1:0]                   exponent_min;
  logic                                   eigen_start;
  logic                                   vec_valid;
  logic [4:0]                             vec_subband;
  logic                                   vec_layer;
  logic                                   vec_zero;
  logic [255:0]                           vec_data;
  logic                                   quant_start;
  logic                                   coef_ce;
  logic [5:0]                             coef_addr;
  logic [255:0]                           coef_rd;
  logic                                   header_valid;
  logic [1:0][2:0]                        strongest;
  logic [1:0][7:0][2:0]                   wideband;
  logic                                   word_valid;
  logic                                   word_ready;
  logic [1:0][7:0][2:0]                   word_phase;
  logic [1:0][7:0]                        word_amplitude;
  logic                                   rpt_valid;
  logic [63:0]                            rpt_data;
  logic                                   rpt_last;
  logic                                   rpt_ready;
  logic                                   report_done;

  quantizer #(
    .QUANT_LANES (QUANT_LANES)
  ) u_quantizer (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .cfg_rank       (cfg_rank),
    .cfg_subbands   (cfg_subbands),
    .exponent       (exponent),
    .exponent_min   (exponent_min),
    .eigen_start    (eigen_start),
    .vec_valid      (vec_valid),
    .vec_subband    (vec_subband),
    .vec_layer      (vec_layer),
    .vec_zero       (vec_zero),
    .vec_data       (vec_data),
    .quant_start    (quant_start),
    .coef_ce        (coef_ce),
    .coef_addr      (coef_addr),
    .coef_rd        (coef_rd),
    .header_valid   (header_valid),
    .strongest      (strongest),
    .wideband       (wideband),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_phase     (word_phase),
    .word_amplitude (word_amplitude)
  );

  report_packer u_packer (
    .clk            (clk),
    .rst            (rst),
    .rst_timed      (rst),
    .sel_group      (sel_group),
    .cfg_rank       (cfg_rank),
    .cfg_subbands   (cfg_subbands),
    .header_valid   (header_valid),
    .strongest      (strongest),
    .wideband       (wideband),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_phase     (word_phase),
    .word_amplitude (word_amplitude),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .report_done    (report_done)
  );

  // coefficient bank, loaded through its port before each case as the eigen
  // engine would write it
  logic         load_ce;
  logic         load_we;
  logic [5:0]   load_addr;
  logic [255:0] load_data;

  sram_64x256 u_bank (
    .clk          (clk),
    .reg_clk      (clk),
    .rst          (rst),
    .clock_enable (1'b1),
    .test_enable  (1'b0),
    .ce           (coef_ce | load_ce),
    .we           (load_we),
    .addr         (coef_addr | load_addr),
    .wd           (load_data),
    .rd           (coef_rd)
  );

  // case under test
  string        case_name;
  logic [1:0]   case_rank;
  logic [4:0]   case_subbands;
  logic [3:0]   case_group;
  int           ready_percent;
  int           start_delay;
  int           abort_after;
  int           vector_count;
  int           word_count;
  int           vector_subband [MAX_VECTORS];
  int           vector_layer [MAX_VECTORS];
  int           vector_zero [MAX_VECTORS];
  int           vector_gap [MAX_VECTORS];
  logic [255:0] vector_data [MAX_VECTORS];
  logic [63:0]  expected [MAX_WORDS];
  int           row_count;
  logic [5:0]   row_address [64];
  logic [255:0] row_value [64];

  // bench state
  int          cycle;
  int          errors;
  int          case_errors;
  int          taken;
  bit          running;
  int          quant_cycle;
  int          first_cycle;
  int          last_cycle;
  bit          last_taken;
  bit          held;
  logic [63:0] held_data;
  logic        held_last;
  int          done_count;
  int          done_mark;

  task automatic fail(input string message);
    $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
    errors++;
    case_errors++;
  endtask

  // report monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rpt_ready <= $urandom_range(99) < ready_percent;

    if (rst && rpt_valid) begin
      fail("rpt_valid during reset");
    end
    if (!coef_ce && coef_addr != '0) begin
      fail("coef_addr not zero without a read");
    end
    if (coef_ce && !running) begin
      fail("coefficient bank read outside the quantize phase");
    end
    if (coef_ce && load_ce) begin
      fail("coefficient bank read while it is loaded");
    end

    if (held && !rst) begin
      if (!rpt_valid || rpt_data != held_data || rpt_last != held_last) begin
        fail("report word changed before it was taken");
      end
    end
    held <= rpt_valid && !rpt_ready;
    held_data <= rpt_data;
    held_last <= rpt_last;

    if (!rst && report_done !== last_taken) begin
      fail($sformatf("report_done %b, expected %b", report_done, last_taken));
    end
    last_taken <= 1'b0;
    if (report_done) begin
      done_count <= done_count + 1;
    end

    if (quant_start) begin
      quant_cycle <= cycle;
    end

    if (rpt_valid && running && first_cycle < 0) begin
      first_cycle <= cycle;
    end

    if (rpt_valid && rpt_ready) begin
      if (!running || taken >= word_count) begin
        fail("report word out of a report");
      end else begin
        if (rpt_data !== expected[taken]) begin
          fail($sformatf("word %0d is %016h, expected %016h", taken, rpt_data, expected[taken]));
        end
        if (rpt_last !== (taken == word_count - 1)) begin
          fail($sformatf("word %0d has rpt_last %b", taken, rpt_last));
        end
        if (taken == word_count - 1) begin
          last_taken <= 1'b1;
          last_cycle <= cycle;
        end
        taken <= taken + 1;
      end
    end
  end

  // Stimulus changes on the falling edge, so the units see it at the next
  // rising edge without a race against their own registers.
  task automatic run_case();
    int limit;
    case_errors = 0;
    for (int r = 0; r < row_count; r++) begin
      @(negedge clk);
      load_ce = 1'b1;
      load_we = 1'b1;
      load_addr = row_address[r];
      load_data = row_value[r];
    end
    @(negedge clk);
    load_ce = 1'b0;
    load_we = 1'b0;
    load_addr = '0;
    load_data = '0;
    cfg_rank = case_rank;
    cfg_subbands = case_subbands;
    sel_group = case_group;
    eigen_start = 1'b1;
    @(negedge clk);
    eigen_start = 1'b0;

    // eigen phase vector stream
    for (int v = 0; v < vector_count; v++) begin
      repeat (vector_gap[v] - 1) begin
        @(negedge clk);
        vec_valid = 1'b0;
      end
      @(negedge clk);
      vec_valid = 1'b1;
      vec_subband = 5'(vector_subband[v]);
      vec_layer = vector_layer[v][0];
      vec_zero = vector_zero[v][0];
      vec_data = vector_data[v];
    end
    @(negedge clk);
    vec_valid = 1'b0;
    vec_data = 'x;
    repeat (start_delay - 1) begin
      @(negedge clk);
    end

    taken = 0;
    first_cycle = -1;
    last_cycle = -1;
    running = 1'b1;
    quant_start = 1'b1;
    @(negedge clk);
    quant_start = 1'b0;

    limit = cycle + CASE_CYCLES;
    if (abort_after > 0) begin
      while (taken < abort_after && cycle < limit) begin
        @(negedge clk);
      end
      rst = 1'b1;
      repeat (10) begin
        @(negedge clk);
      end
      running = 1'b0;
      rst = 1'b0;
      repeat (3) begin
        @(negedge clk);
      end
      $display("case %s: reset after %0d words", case_name, taken);
    end else begin
      while ((taken < word_count || !done_seen()) && cycle < limit) begin
        @(negedge clk);
      end
      repeat (4) begin
        @(negedge clk);
      end
      if (taken < word_count) begin
        fail($sformatf("only %0d of %0d words within %0d cycles", taken, word_count, CASE_CYCLES));
      end
      running = 1'b0;
      $display("case %s: %0d words, first after %0d cycles, last taken after %0d, ready %0d%%",
               case_name, word_count, first_cycle - quant_cycle, last_cycle - quant_cycle,
               ready_percent);
    end
  endtask

  function automatic bit done_seen();
    return done_count > done_mark;
  endfunction

  // case file
  int    file;
  int    count;
  string keyword;
  string path;
  logic [5:0] address;
  logic [4:0] value;
  int    passed;
  int    failed;
  logic [255:0] data;
  logic [63:0]  word;

  initial begin
    rst = 1'b1;
    cfg_rank = '0;
    cfg_subbands = '0;
    sel_group = '0;
    exponent = '0;
    exponent_min = '0;
    eigen_start = 1'b0;
    vec_valid = 1'b0;
    vec_subband = '0;
    vec_layer = 1'b0;
    vec_zero = 1'b0;
    vec_data = '0;
    quant_start = 1'b0;
    cycle = 0;
    errors = 0;
    case_errors = 0;
    taken = 0;
    running = 1'b0;
    quant_cycle = 0;
    first_cycle = -1;
    last_cycle = -1;
    last_taken = 1'b0;
    held = 1'b0;
    done_count = 0;
    done_mark = 0;
    passed = 0;
    failed = 0;
    ready_percent = 100;
    load_ce = 1'b0;
    load_we = 1'b0;
    load_addr = '0;
    load_data = '0;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (5) begin
      @(negedge clk);
    end
    rst = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end

    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "#") begin
        void'($fgets(keyword, file));
      end else if (keyword == "case") begin
        count = $fscanf(file, "%s %d %d %d %d %d %d", case_name, case_rank, case_subbands,
                        case_group, ready_percent, start_delay, abort_after);
        if (count != 7) begin
          $fatal(1, "bad case line");
        end
        vector_count = 0;
        word_count = 0;
        row_count = 0;
      end else if (keyword == "exponent") begin
        for (int s = 0; s < MAX_SUBBANDS; s++) begin
          count = $fscanf(file, "%d", value);
          exponent[s] = EXP_WIDTH'(value);
        end
        count = $fscanf(file, "%d", value);
        exponent_min = EXP_WIDTH'(value);
      end else if (keyword == "row") begin
        count = $fscanf(file, "%d %h", address, data);
        if (count != 2) begin
          $fatal(1, "bad row line");
        end
        row_address[row_count] = address;
        row_value[row_count] = data;
        row_count++;
      end else if (keyword == "vec") begin
        count = $fscanf(file, "%d %d %d %d %h", vector_subband[vector_count],
                        vector_layer[vector_count], vector_zero[vector_count],
                        vector_gap[vector_count], vector_data[vector_count]);
        if (count != 5) begin
          $fatal(1, "bad vec line");
        end
        vector_count++;
      end else if (keyword == "word") begin
        count = $fscanf(file, "%h", word);
        if (count != 1) begin
          $fatal(1, "bad word line");
        end
        expected[word_count] = word;
        word_count++;
      end else if (keyword == "end") begin
        done_mark = done_count;
        run_case();
        if (case_errors == 0) begin
          passed++;
        end else begin
          failed++;
        end
      end else begin
        $fatal(1, "unknown line %s", keyword);
      end
    end
    $fclose(file);

    if (passed + failed == 0) begin
      $fatal(1, "no case was run");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
