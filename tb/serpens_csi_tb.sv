// Self-checking top-level testbench of Serpens-CSI
`timescale 1ns/1ps

// Every delay follows the clock periods, which come from plusargs.
/* verilator lint_off ZERODLY */

module serpens_csi_tb;

  import serpens_pkg::LANES;

  localparam int MAX_CASES = 64;
  localparam int MAX_IN = 2432;
  localparam int MAX_OUT = 20;
  localparam int MAX_ERRORS = 10;
  localparam int APB_WAIT_LIMIT = 48;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CFG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h014;
  localparam logic [11:0] ADDR_REPORTS = 12'h018;

  localparam logic [31:0] CFG_RESET = 32'h2213_0120;
  localparam logic [31:0] CFG_FIELDS = 32'h7F1F_073F;
  localparam logic [31:0] ID_VALUE = 32'h5343_0101;

  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] DEGENERATE = 32'h4;
  localparam logic [31:0] ALL_EVENTS = 32'h7;
  localparam logic [31:0] IRQ_PENDING = 32'h2;

  // ports
  logic         clk;
  logic         rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         est_valid;
  logic [127:0] est_data;
  logic         est_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  serpens_csi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_ready   (est_ready),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .rpt_ready   (rpt_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // run options
  string test_name;
  string case_dir;
  int    seed;
  real   clk_period;
  real   apb_period;
  real   apb_phase;
  real   watchdog_us;
  int    errors;

  // case table
  string        case_name [MAX_CASES];
  int           case_ports [MAX_CASES];
  int           case_step [MAX_CASES];
  int           case_sub [MAX_CASES];
  int           case_rank [MAX_CASES];
  int           case_iter [MAX_CASES];
  int           case_words_in [MAX_CASES];
  int           case_words_out [MAX_CASES];
  logic [31:0]  case_cfg [MAX_CASES];
  logic [31:0]  case_status [MAX_CASES];
  bit           case_loaded [MAX_CASES];
  int           case_count;
  logic [127:0] in_words [MAX_CASES * MAX_IN];
  logic [63:0]  out_words [MAX_CASES * MAX_OUT];

  // clock edge counts and reset edges
  int unsigned core_edges;
  int unsigned core_fall_edge;
  int unsigned core_rise_edge;
  int unsigned apb_edges;
  int unsigned apb_fall_edge;
  int unsigned apb_rise_edge;
  realtime     core_rise_time;
  realtime     apb_fall_time;
  realtime     apb_rise_time;

  // estimator model
  int est_stream [$];
  int est_pos;
  int est_gap_pct;
  bit est_pause;
  bit est_holding;
  bit est_restart_request;
  bit est_flush_request;

  // encoder model
  int          rpt_busy_pct;
  int          rpt_stall_at;
  bit          rpt_waiting;
  logic [63:0] rpt_held_data;
  logic        rpt_held_last;

  // report the core is expected to run
  int          cur_case;
  int          in_left;
  bit          out_active;
  int          out_idx;
  int          report_words;
  bit          report_started;
  bit          report_optional;
  realtime     report_start_time;
  int unsigned first_word_edge;
  bit          core_dropped;
  int          reports_done;
  int          done_target;
  int          last_done_case;
  int unsigned last_done_edge;
  realtime     last_done_time;
  int          last_report_cycles;

  // software view
  int      reports_since_apb_reset;
  bit      irq_seen;
  int      apb_completions;
  realtime apb_setup_time;

  // interrupt registers as the bench expects them
  logic [2:0]  model_status;
  logic [2:0]  model_enable;
  bit   [2:0]  status_known;
  bit   [2:0]  enable_known;
  bit          model_irq;
  bit          irq_known;
  bit   [2:0]  window_open;
  bit   [2:0]  window_spoiled;
  int unsigned window_first [3];
  int unsigned window_last [3];
  int unsigned model_edges;
  int unsigned blocked_edge;
  bit          reset_tracked;
  int unsigned reset_clear_edge;
  bit          model_blocked;

  // bench state at time zero
  task automatic initialize();
    clk = 1'b0;
    rst_n = 1'b0;
    apb_clk = 1'b0;
    apb_rst_n = 1'b0;
    est_valid = 1'b0;
    est_data = '0;
    rpt_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_name = "workload";
    case_dir = "tests/cases";
    seed = 1;
    clk_period = 0.73982;
    apb_period = 10.0;
    apb_phase = 3.217;
    watchdog_us = 200.0;
    errors = 0;
    case_count = 0;
    core_edges = 0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    apb_edges = 0;
    apb_fall_edge = 0;
    apb_rise_edge = 0;
    core_rise_time = 0.0;
    apb_fall_time = 0.0;
    apb_rise_time = 0.0;
    est_pos = 0;
    est_gap_pct = 0;
    est_pause = 1'b0;
    est_holding = 1'b0;
    est_restart_request = 1'b0;
    est_flush_request = 1'b0;
    rpt_busy_pct = 0;
    rpt_stall_at = -1;
    rpt_waiting = 1'b0;
    rpt_held_data = '0;
    rpt_held_last = 1'b0;
    cur_case = -1;
    in_left = 0;
    out_active = 1'b0;
    out_idx = 0;
    report_words = 0;
    report_started = 1'b0;
    report_optional = 1'b0;
    report_start_time = 0.0;
    first_word_edge = 0;
    core_dropped = 1'b1;
    reports_done = 0;
    done_target = 0;
    last_done_case = -1;
    last_done_edge = 0;
    last_done_time = 0.0;
    last_report_cycles = 0;
    reports_since_apb_reset = 0;
    irq_seen = 1'b0;
    apb_completions = 0;
    apb_setup_time = 0.0;
    est_stream = {};
    apb_requests = 0;
    apb_served = 0;
    model_status = '0;
    model_enable = '0;
    status_known = '0;
    enable_known = '0;
    model_irq = 1'b0;
    irq_known = 1'b0;
    window_open = '0;
    window_spoiled = '0;
    window_first = '{default: 0};
    window_last = '{default: 0};
    model_edges = 0;
    blocked_edge = 0;
    reset_tracked = 1'b0;
    reset_clear_edge = 0;
    model_blocked = 1'b1;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, clk edge %0d: %s", $realtime, core_edges, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clock edges and reset edges
  initial forever begin
    @(posedge clk);
    core_edges++;
  end

  initial forever begin
    @(posedge apb_clk);
    apb_edges++;
  end

  initial forever begin
    @(rst_n);
    if (rst_n === 1'b1) begin
      core_rise_edge = core_edges;
      core_rise_time = $realtime;
    end
    else core_fall_edge = core_edges;
  end

  initial forever begin
    @(apb_rst_n);
    if (apb_rst_n === 1'b1) begin
      apb_rise_edge = apb_edges;
      apb_rise_time = $realtime;
    end
    else begin
      apb_fall_edge = apb_edges;
      apb_fall_time = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  function automatic bit blank_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_case_list();
    int    fd;
    string line;
    string name;
    int    ports, step, sub, rank, iter, words_in, words_out;
    fd = $fopen({case_dir, "/cases.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/cases.txt"});
      end_run();
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (blank_line(line)) continue;
      if (line[0] == "#" || (line.len() > 1 && line.substr(0, 1) == "//")) continue;
      if ($sscanf(line, "%s %d %d %d %d %d %d %d", name, ports, step, sub, rank, iter,
                  words_in, words_out) != 8) begin
        fail({"unparsed line in cases.txt: ", line});
        continue;
      end
      if (case_count == MAX_CASES) begin
        fail("more cases than the bench holds");
        break;
      end
      if (words_in != sub * 4 * ports || words_out != sub + 1 || words_in > MAX_IN || words_out > MAX_OUT) begin
        fail({"inconsistent sizes in cases.txt: ", line});
        continue;
      end
      case_name[case_count] = name;
      case_ports[case_count] = ports;
      case_step[case_count] = step;
      case_sub[case_count] = sub;
      case_rank[case_count] = rank;
      case_iter[case_count] = iter;
      case_words_in[case_count] = words_in;
      case_words_out[case_count] = words_out;
      case_loaded[case_count] = 1'b0;
      case_count++;
    end
    $fclose(fd);
    if (case_count == 0) fail("cases.txt lists no case");
    for (int i = 0; i < case_count; i++) load_case(i);
  endtask

  // Counts the data lines of a hex file, so that a short file fails here.
  function automatic int hex_lines(string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (blank_line(line)) continue;
      if (line.len() > 1 && line.substr(0, 1) == "//") continue;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_case(int id);
    string       stem;
    logic [31:0] cfg_lines [2];
    if (case_loaded[id]) return;
    stem = {case_dir, "/", case_name[id]};
    if (hex_lines({stem, ".cfg.hex"}) != 2) fail({stem, ".cfg.hex is missing or not two words"});
    if (hex_lines({stem, ".in.hex"}) != case_words_in[id]) fail({stem, ".in.hex is missing or of the wrong length"});
    if (hex_lines({stem, ".out.hex"}) != case_words_out[id]) fail({stem, ".out.hex is missing or of the wrong length"});
    if (errors != 0) end_run();
    $readmemh({stem, ".cfg.hex"}, cfg_lines);
    $readmemh({stem, ".in.hex"}, in_words, id * MAX_IN, id * MAX_IN + case_words_in[id] - 1);
    $readmemh({stem, ".out.hex"}, out_words, id * MAX_OUT, id * MAX_OUT + case_words_out[id] - 1);
    case_cfg[id] = cfg_lines[0];
    case_status[id] = cfg_lines[1];
    if (cfg_lines[0][5:0] != 6'(case_ports[id]) || cfg_lines[0][10:8] != 3'(case_step[id])
        || cfg_lines[0][20:16] != 5'(case_sub[id]) || cfg_lines[0][25:24] != 2'(case_rank[id])
        || cfg_lines[0][30:26] != 5'(case_iter[id])) begin
      fail({"CFG word of ", case_name[id], " disagrees with cases.txt"});
    end
    case_loaded[id] = 1'b1;
  endtask

  function automatic int find_case(string name);
    for (int i = 0; i < case_count; i++) begin
      if (case_name[i] == name) return i;
    end
    return -1;
  endfunction

  function automatic bit has_prefix(string name, string prefix);
    if (name.len() < prefix.len()) return 1'b0;
    return name.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic bit full_case(int id);
    if (id < 0 || id >= case_count) return 1'b0;
    return has_prefix(case_name[id], "full");
  endfunction

  function automatic bit corner_case(int id);
    if (id < 0 || id >= case_count) return 1'b0;
    return has_prefix(case_name[id], "dr") || has_prefix(case_name[id], "tie");
  endfunction

  // Rough core cycles of a report, for choosing short cases and for time-outs
  function automatic int report_estimate(int id);
    int cov;
    int iteration;
    cov = (LANES == 8) ? 200 : 350;
    iteration = (LANES == 8) ? 14 : 22;
    if (id < 0 || id >= case_count) return 0;
    return case_words_in[id] + case_sub[id] * (cov + case_rank[id] * case_iter[id] * iteration + 90) + 200;
  endfunction

  // Cases other than the full reports, shortest first
  function automatic void short_cases(output int list [$]);
    int key;
    list = {};
    for (int i = 0; i < case_count; i++) begin
      if (!full_case(i)) list.push_back(i);
    end
    for (int i = 1; i < list.size(); i++) begin
      key = list[i];
      for (int j = i - 1; j >= 0; j--) begin
        if (report_estimate(list[j]) > report_estimate(key)) begin
          list[j + 1] = list[j];
          list[j] = key;
        end
        else break;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core side: estimator, encoder, report checker and monitors
  // ---------------------------------------------------------------------------

  function automatic void drop_expectation();
    cur_case = -1;
    in_left = 0;
    out_active = 1'b0;
    out_idx = 0;
    report_words = 0;
    report_started = 1'b0;
    report_optional = 1'b0;
  endfunction

  function automatic void expect_report(int id, bit optional = 1'b0);
    if (cur_case >= 0) fail($sformatf("bench: %s armed while %s is in flight", case_name[id], case_name[cur_case]));
    if (est_stream.size() == 0 || est_stream[0] != id || est_pos != 0) begin
      fail($sformatf("bench: estimator is not at the start of %s", case_name[id]));
    end
    cur_case = id;
    in_left = case_words_in[id];
    out_active = 1'b0;
    out_idx = 0;
    report_words = 0;
    report_started = 1'b0;
    report_optional = optional;
    done_target = reports_done + 1;
  endfunction

  function automatic void accept_word(int unsigned edge_number);
    if (in_left == 0) return;
    if (est_stream[0] != cur_case) fail("bench: estimator stream is not the armed report");
    if (report_words == 0) first_word_edge = edge_number;
    report_words++;
    in_left--;
    if (in_left == 0) begin
      out_active = 1'b1;
      out_idx = 0;
    end
  endfunction

  function automatic void take_report_word(int unsigned edge_number);
    logic [63:0] expected;
    bit          last_expected;
    expected = out_words[cur_case * MAX_OUT + out_idx];
    last_expected = out_idx == case_sub[cur_case];
    if (rpt_data !== expected) begin
      fail($sformatf("%s word %0d: rpt_data %h, expected %h", case_name[cur_case], out_idx, rpt_data, expected));
    end
    if (rpt_last !== last_expected) begin
      fail($sformatf("%s word %0d: rpt_last %b, expected %b", case_name[cur_case], out_idx, rpt_last, last_expected));
    end
    out_idx++;
    if (last_expected) begin
      last_report_cycles = int'(edge_number - first_word_edge) + 1;
      last_done_case = cur_case;
      last_done_time = $realtime;
      last_done_edge = edge_number;
      reports_done++;
      open_window(case_status[cur_case][2:0], rst_n !== 1'b1);
      note($sformatf("%s done, %0d cycles", case_name[cur_case], last_report_cycles));
      drop_expectation();
    end
  endfunction

  initial begin : core_side
    int unsigned next_edge;
    bit          in_reset;
    bit          reset_recent;
    bit          take_word;
    bit          take_report;

    forever begin
      @(negedge clk);
      next_edge = core_edges + 1;
      in_reset = (rst_n !== 1'b1) && (next_edge >= core_fall_edge + 3);
      reset_recent = (rst_n !== 1'b1) || (next_edge <= core_rise_edge + 4);

      // a core reset drops the report from its third edge on
      if (in_reset && !core_dropped) begin
        core_dropped = 1'b1;
        if (cur_case >= 0) note($sformatf("%s dropped by the core reset", case_name[cur_case]));
        drop_expectation();
      end
      if (rst_n === 1'b1) core_dropped = 1'b0;

      // monitors
      if (core_edges >= 3) begin
        if (in_reset && est_ready !== 1'b0) fail("est_ready high while the core reset is asserted");
        else if (est_ready !== 1'b0 && in_left == 0) fail("est_ready high outside a report");
        if (in_reset && rpt_valid !== 1'b0) fail("rpt_valid high while the core reset is asserted");
        else if (rpt_valid !== 1'b0 && !out_active) fail("rpt_valid high outside a report");
        if (rpt_waiting && !reset_recent) begin
          if (rpt_valid !== 1'b1) fail("rpt_valid fell before the word was taken");
          else if (rpt_data !== rpt_held_data || rpt_last !== rpt_held_last) fail("report word changed before it was taken");
        end
      end
      if (est_ready === 1'b1 && in_left != 0 && !report_started) begin
        report_started = 1'b1;
        report_start_time = $realtime;
      end

      // estimator
      if (est_flush_request) begin
        est_flush_request = 1'b0;
        est_stream = {};
        est_pos = 0;
        est_holding = 1'b0;
      end
      if (est_restart_request) begin
        est_restart_request = 1'b0;
        if (est_pos != 0) begin
          void'(est_stream.pop_front());
          est_pos = 0;
        end
        est_holding = 1'b0;
      end
      if (!est_holding) begin
        if (est_stream.size() != 0 && !est_pause && $urandom_range(99) >= est_gap_pct) begin
          est_valid = 1'b1;
          est_data = in_words[est_stream[0] * MAX_IN + est_pos];
        end
        else begin
          est_valid = 1'b0;
          est_data = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      take_word = est_valid && est_ready === 1'b1;
      if (take_word) begin
        accept_word(next_edge);
        est_pos++;
        if (est_pos == case_words_in[est_stream[0]]) begin
          void'(est_stream.pop_front());
          est_pos = 0;
        end
      end
      est_holding = est_valid && !take_word;

      // encoder
      rpt_ready = !(out_active && out_idx == rpt_stall_at) && $urandom_range(99) >= rpt_busy_pct;
      take_report = rpt_ready && rpt_valid === 1'b1;
      if (take_report && out_active) take_report_word(next_edge);
      rpt_waiting = rpt_valid === 1'b1 && !rpt_ready;
      rpt_held_data = rpt_data;
      rpt_held_last = rpt_last;
    end
  end

  // APB side monitors
  initial begin : apb_side
    int unsigned next_edge;
    bit          in_reset;
    bit          settling;
    forever begin
      @(negedge apb_clk);
      next_edge = apb_edges + 1;
      in_reset = (apb_rst_n !== 1'b1) && (next_edge >= apb_fall_edge + 3);
      settling = (apb_rst_n === 1'b1) && (next_edge <= apb_rise_edge + 5);
      if (apb_edges >= 3) begin
        if ((in_reset || settling) && apb_pready !== 1'b0) fail("apb_pready high while the APB reset holds it low");
        if (((in_reset && next_edge >= apb_fall_edge + 5) || settling) && irq !== 1'b0) fail("irq high during the APB reset");
        if (irq_known && irq !== model_irq) fail($sformatf("irq %b, the interrupt registers give %b", irq, model_irq));
      end
      if (irq === 1'b1) irq_seen = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt register model
  // ---------------------------------------------------------------------------

  // An event lands in INT_STATUS at an APB edge that the bench knows only
  // to within a few cycles, so the bit is unknown for that window, and also
  // when a clear or an APB reset meets the window. A read of INT_STATUS
  // outside every window makes unknown bits known again.
  localparam int EVENT_WINDOW = 7;
  localparam int RESET_CLEAR = 4;
  localparam int RESET_SETTLE = 8;

  function automatic void open_window(logic [2:0] bits, bit spoiled);
    for (int b = 0; b < 3; b++) begin
      if (!bits[b]) continue;
      if (!(status_known[b] && model_status[b] === 1'b1)) status_known[b] = 1'b0;
      if (!window_open[b]) begin
        window_first[b] = model_edges;
        window_spoiled[b] = spoiled;
      end
      else if (spoiled) window_spoiled[b] = 1'b1;
      window_open[b] = 1'b1;
      window_last[b] = model_edges + EVENT_WINDOW;
    end
  endfunction

  function automatic void close_window(int b);
    window_open[b] = 1'b0;
    if (window_spoiled[b] || blocked_edge >= window_first[b]) begin
      status_known[b] = 1'b0;
    end
    else begin
      model_status[b] = 1'b1;
      status_known[b] = 1'b1;
    end
  endfunction

  // irq as the registers give it, known when one enabled bit is surely set
  // or every bit is surely masked or clear
  function automatic void irq_from_model(output bit value, output bit known);
    bit all_low;
    value = 1'b0;
    all_low = 1'b1;
    for (int b = 0; b < 3; b++) begin
      if (status_known[b] && enable_known[b] && model_status[b] === 1'b1 && model_enable[b] === 1'b1) value = 1'b1;
      if (!((status_known[b] && model_status[b] === 1'b0) || (enable_known[b] && model_enable[b] === 1'b0))) all_low = 1'b0;
    end
    known = value || all_low;
  endfunction

  initial begin : register_model
    bit          write_done;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    bit          irq_next;
    bit          irq_next_known;
    forever begin
      // bus and registers just ahead of the edge
      @(negedge apb_clk);
      #(apb_period / 4.0);
      write_done = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1
                   && apb_pready === 1'b1 && apb_pslverr === 1'b0;
      write_addr = apb_paddr;
      write_data = apb_pwdata;
      irq_from_model(irq_next, irq_next_known);

      @(posedge apb_clk);
      model_edges++;
      model_irq = irq_next;
      irq_known = irq_next_known;

      // writes
      if (write_done && write_addr[11:2] == ADDR_INT_ENABLE[11:2]) begin
        model_enable = write_data[2:0];
        enable_known = '1;
      end
      if (write_done && write_addr[11:2] == ADDR_INT_STATUS[11:2]) begin
        for (int b = 0; b < 3; b++) begin
          if (!write_data[b]) continue;
          if (window_open[b]) begin
            window_spoiled[b] = 1'b1;
            status_known[b] = 1'b0;
          end
          else begin
            model_status[b] = 1'b0;
            status_known[b] = 1'b1;
          end
        end
      end

      // events
      for (int b = 0; b < 3; b++) begin
        if (window_open[b] && model_edges >= window_last[b]) close_window(b);
      end

      // APB reset
      // The registers clear at the third or fourth edge after the fall, so
      // they are unknown from the first edge and zero from the fifth.
      if (apb_rst_n !== 1'b1) begin
        if (!reset_tracked) begin
          reset_tracked = 1'b1;
          reset_clear_edge = model_edges + RESET_CLEAR;
        end
        blocked_edge = model_edges + RESET_SETTLE;
      end
      if (reset_tracked) begin
        if (model_edges < reset_clear_edge) begin
          status_known = '0;
          enable_known = '0;
        end
        else begin
          model_status = '0;
          model_enable = '0;
          status_known = '1;
          enable_known = '1;
          if (apb_rst_n === 1'b1) reset_tracked = 1'b0;
        end
      end
      model_blocked = model_edges <= blocked_edge;
    end
  end

  initial forever begin
    @(posedge rst_n);
    open_window(CORE_RESET[2:0], 1'b0);
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // Requests go to one master process, which also checks the response, so
  // that each call site stays small.
  typedef enum int {OP_ACCESS, OP_READ, OP_EXPECT, OP_WRITE, OP_REFUSED, OP_UNMAPPED} apb_op_t;
  apb_op_t     apb_req_op;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_req_mask;
  logic [31:0] apb_rsp_rdata;
  bit          apb_rsp_slverr;
  bit          apb_rsp_aborted;
  int          apb_requests;
  int          apb_served;

  // state in the setup cycle of the current access
  logic        setup_irq;
  bit          setup_irq_model;
  bit          setup_irq_known;
  logic [2:0]  setup_status;
  bit   [2:0]  setup_status_known;
  bit   [2:0]  setup_window;
  bit          setup_blocked;

  function automatic void sample_setup();
    setup_irq = irq;
    setup_irq_model = model_irq;
    setup_irq_known = irq_known;
    setup_status = model_status;
    setup_status_known = status_known;
    setup_window = window_open;
    setup_blocked = model_blocked;
  endfunction

  // STATUS.IRQ is the irq register as it stood in the setup cycle
  function automatic void check_status_read(logic [31:0] data);
    if (data[31:2] !== 30'd0) fail($sformatf("STATUS reads %h, bits 31:2 set", data));
    if (data[1] !== setup_irq) fail($sformatf("STATUS.IRQ %b, irq %b in the setup cycle", data[1], setup_irq));
    if (setup_irq_known && data[1] !== setup_irq_model) begin
      fail($sformatf("STATUS.IRQ %b, the interrupt registers give %b", data[1], setup_irq_model));
    end
  endfunction

  // INT_STATUS against the model where it is known, else the model learns it
  function automatic void check_int_status_read(logic [31:0] data);
    if (setup_blocked || model_blocked) return;
    for (int b = 0; b < 3; b++) begin
      if (setup_window[b] || window_open[b]) continue;
      if (setup_status_known[b] && data[b] !== setup_status[b]) begin
        fail($sformatf("INT_STATUS bit %0d reads %b, the model gives %b", b, data[b], setup_status[b]));
      end
      model_status[b] = data[b];
      status_known[b] = 1'b1;
    end
  endfunction

  task automatic apb_request(input apb_op_t op, input bit write, input logic [11:0] addr,
                             input logic [31:0] wdata, input logic [31:0] mask);
    apb_req_op = op;
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_mask = mask;
    apb_requests++;
    wait (apb_served == apb_requests);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_request(OP_ACCESS, write, addr, wdata, '0);
    rdata = apb_rsp_rdata;
    slverr = apb_rsp_slverr;
    aborted = apb_rsp_aborted;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_request(OP_READ, 1'b0, addr, '0, '0);
    data = apb_rsp_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    apb_request(OP_EXPECT, 1'b0, addr, expected, mask);
  endtask

  task automatic reg_write_result(input logic [11:0] addr, input logic [31:0] data, output bit slverr);
    apb_request(OP_ACCESS, 1'b1, addr, data, '0);
    slverr = apb_rsp_slverr;
    if (apb_rsp_aborted) fail($sformatf("write of %h aborted", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    apb_request(OP_WRITE, 1'b1, addr, data, '0);
  endtask

  task automatic reg_write_refused(input logic [11:0] addr, input logic [31:0] data);
    apb_request(OP_REFUSED, 1'b1, addr, data, '0);
  endtask

  task automatic check_unmapped(logic [11:0] addr);
    apb_request(OP_UNMAPPED, 1'b0, addr, '0, '0);
  endtask

  // An APB reset aborts the access from its third edge on, as the master's
  // own synchronized reset would.
  initial begin : apb_master
    int          waits;
    int unsigned setup_edge;
    forever begin
      wait (apb_requests != apb_served);
      apb_rsp_rdata = '0;
      apb_rsp_slverr = 1'b0;
      apb_rsp_aborted = 1'b0;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_req_write;
      apb_paddr = apb_req_addr;
      apb_pwdata = apb_req_write ? apb_req_wdata : $urandom;
      sample_setup();
      setup_edge = apb_edges + 1;
      apb_setup_time = $realtime + apb_period / 2.0;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        if (apb_rst_n !== 1'b1 && apb_edges + 1 >= apb_fall_edge + 3) begin
          apb_rsp_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) break;
        if (waits == APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %h never completed", apb_req_addr));
          apb_rsp_aborted = 1'b1;
          break;
        end
        @(negedge apb_clk);
        waits++;
      end
      if (apb_rsp_aborted) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        while (apb_rst_n !== 1'b1) @(negedge apb_clk);
      end
      else begin
        apb_rsp_rdata = apb_prdata;
        apb_rsp_slverr = apb_pslverr;
        if (waits != 0 && setup_edge > apb_rise_edge + 8) begin
          fail($sformatf("APB access to %h took %0d wait states", apb_req_addr, waits));
        end
        @(posedge apb_clk);
        apb_completions++;
        #(apb_period / 4.0);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      // response checks
      if (apb_rsp_aborted) begin
        if (apb_req_op != OP_ACCESS) fail($sformatf("access to %h aborted", apb_req_addr));
      end
      else begin
        case (apb_req_op)
          OP_READ, OP_WRITE: begin
            if (apb_rsp_slverr) fail($sformatf("access to %h refused", apb_req_addr));
          end
          OP_EXPECT: begin
            if (apb_rsp_slverr) fail($sformatf("read of %h refused", apb_req_addr));
            else if ((apb_rsp_rdata & apb_req_mask) !== (apb_req_wdata & apb_req_mask)) begin
              fail($sformatf("register %h reads %h, expected %h", apb_req_addr,
                             apb_rsp_rdata & apb_req_mask, apb_req_wdata & apb_req_mask));
            end
          end
          OP_REFUSED: begin
            if (!apb_rsp_slverr) fail($sformatf("write of %h to %h accepted, expected PSLVERR", apb_req_wdata, apb_req_addr));
          end
          OP_UNMAPPED: begin
            if (!apb_rsp_slverr) fail($sformatf("read of unmapped %h gave no PSLVERR", apb_req_addr));
            if (apb_rsp_rdata !== 32'h0) fail($sformatf("read of unmapped %h returned %h", apb_req_addr, apb_rsp_rdata));
          end
          default: ;
        endcase
        if (!apb_req_write && !apb_rsp_slverr) begin
          if (apb_req_addr[11:2] == ADDR_STATUS[11:2]) check_status_read(apb_rsp_rdata);
          if (apb_req_addr[11:2] == ADDR_INT_STATUS[11:2]) check_int_status_read(apb_rsp_rdata);
        end
      end
      apb_served++;
    end
  end

  task automatic apb_idle(int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int apb_cycles_for(int core_cycles);
    return int'(real'(core_cycles) * clk_period / apb_period) + 1;
  endfunction

  task automatic wait_irq(int core_cycles, string what);
    int limit;
    limit = apb_cycles_for(core_cycles);
    for (int i = 0; i <= limit; i++) begin
      if (irq === 1'b1) return;
      @(negedge apb_clk);
    end
    fail({"no interrupt for ", what});
  endtask

  task automatic wait_reports(int count, int core_cycles);
    for (int i = 0; i <= core_cycles; i++) begin
      if (reports_done >= count) return;
      @(negedge clk);
    end
    fail($sformatf("report %0d never finished", count));
  endtask

  task automatic wait_started(int core_cycles);
    for (int i = 0; i <= core_cycles; i++) begin
      if (report_started) return;
      @(negedge clk);
    end
    fail("the armed report never raised est_ready");
  endtask

  task automatic wait_words(int count, int core_cycles);
    for (int i = 0; i <= core_cycles; i++) begin
      if (report_words >= count || out_active) return;
      @(negedge clk);
    end
    fail($sformatf("estimate word %0d never taken", count));
  endtask

  task automatic wait_offered(int core_cycles);
    for (int i = 0; i <= core_cycles; i++) begin
      if (rpt_valid === 1'b1) return;
      @(negedge clk);
    end
    fail("no report word offered");
  endtask

  task automatic wait_output(int index, int core_cycles);
    for (int i = 0; i <= core_cycles; i++) begin
      if (out_active && out_idx >= index) return;
      @(negedge clk);
    end
    fail($sformatf("report word %0d never reached", index));
  endtask


  // ---------------------------------------------------------------------------
  // Software sequences
  // ---------------------------------------------------------------------------

  task automatic check_reset_registers();
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CFG, CFG_RESET);
    reg_expect(ADDR_INT_STATUS, 32'h0);
    reg_expect(ADDR_INT_ENABLE, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_REPORTS, 32'h0);
  endtask

  function automatic void est_push(int id);
    est_stream.push_back(id);
  endfunction

  task automatic est_flush();
    est_flush_request = 1'b1;
    core_idle(2);
  endtask

  // write CFG, then set ENABLE; ENABLE is low and the core idle beforehand
  task automatic arm_report(int id);
    reg_write(ADDR_CFG, case_cfg[id]);
    expect_report(id);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // DONE with the case's status; ENABLE is left as it is
  task automatic take_done(int id, int slow = 1);
    logic [31:0] status;
    wait_irq(slow * 3 * report_estimate(id) + 4000, {"DONE of ", case_name[id]});
    @(negedge apb_clk);
    reg_read(ADDR_INT_STATUS, status);
    if (reports_done != done_target || last_done_case != id) fail({"DONE before the last word of ", case_name[id]});
    if (status !== case_status[id]) begin
      fail($sformatf("%s: INT_STATUS %h, expected %h", case_name[id], status, case_status[id]));
    end
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    reports_since_apb_reset++;
  endtask

  // DONE, then ENABLE cleared, REPORTS and BUSY checked
  task automatic await_done(int id, int slow = 1);
    take_done(id, slow);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
    reg_expect(ADDR_STATUS, 32'h0);
    if (irq !== 1'b0) fail("irq still high after INT_STATUS was cleared");
  endtask

  task automatic run_report(int id, int slow = 1);
    arm_report(id);
    await_done(id, slow);
  endtask

  // After a core reset during report id (armed with target): its DONE is
  // expected when the last word went before the fall, and either way when it
  // went in the one or two edges after it.
  task automatic core_reset_events(int id, int target, output logic [31:0] extra, output logic [31:0] allowed);
    extra = 32'h0;
    allowed = 32'h0;
    if (id >= 0 && reports_done >= target && last_done_case == id) begin
      if (last_done_edge > core_fall_edge) allowed = case_status[id];
      else extra = case_status[id];
    end
  endtask

  // CORE_RESET and nothing else unless listed; APB registers kept
  task automatic recover_core_reset(logic [31:0] extra, logic [31:0] allowed, logic [31:0] cfg_now);
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < 40 && !status[1]; i++) reg_read(ADDR_INT_STATUS, status);
    if (!status[1]) fail("CORE_RESET never set after a core reset");
    if (irq !== 1'b1) fail("irq low with CORE_RESET set and enabled");
    apb_idle(6);
    reg_read(ADDR_INT_STATUS, status);
    if ((status & ~allowed) !== (CORE_RESET | extra)) begin
      fail($sformatf("after a core reset INT_STATUS is %h, expected %h", status, CORE_RESET | extra));
    end
    if (status[0]) reports_since_apb_reset++;
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    reg_expect(ADDR_CFG, cfg_now);
    reg_expect(ADDR_INT_ENABLE, ALL_EVENTS);
    reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
    reg_expect(ADDR_STATUS, 32'h0);
    est_restart_request = 1'b1;
    core_idle(2);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic real core_offset(int eighth);
    return clk_period * real'(2 * eighth + 1) / 16.0;
  endfunction

  function automatic real apb_offset(int eighth);
    return apb_period * real'(2 * eighth + 1) / 16.0;
  endfunction

  task automatic core_reset(int cycles, int eighth);
    @(posedge clk);
    #(core_offset(eighth));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(core_offset(eighth));
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles, int eighth);
    @(posedge apb_clk);
    #(apb_offset(eighth));
    apb_rst_n = 1'b0;
    reports_since_apb_reset = 0;
    repeat (cycles) @(posedge apb_clk);
    #(apb_offset(eighth));
    apb_rst_n = 1'b1;
  endtask

  task automatic both_resets(int apb_cycles, int eighth);
    @(posedge apb_clk);
    #(apb_offset(eighth));
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    reports_since_apb_reset = 0;
    repeat (apb_cycles) @(posedge apb_clk);
    #(apb_offset(eighth));
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // power-on: both resets low for 8 apb_clk cycles, then an access at once
  task automatic power_on();
    repeat (8) @(posedge apb_clk);
    #(apb_offset(3));
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE);
    check_reset_registers();
    reg_expect(ADDR_STATUS, 32'h0);
    if (irq !== 1'b0) fail("irq high after power-on");
    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
  endtask

  task automatic end_run();
    if (cur_case >= 0 && !report_optional) fail({case_name[cur_case], " was left unfinished"});
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // three full reports back to back at one word a cycle
  task automatic run_workload();
    int ids [3];
    int longest;
    ids[0] = find_case("full_a");
    ids[1] = find_case("full_b");
    ids[2] = find_case("full_c");
    for (int i = 0; i < 3; i++) begin
      if (ids[i] < 0) begin
        fail("full_a, full_b or full_c is missing");
        return;
      end
      est_push(ids[i]);
    end
    longest = 0;
    for (int i = 0; i < 3; i++) begin
      run_report(ids[i]);
      if (last_report_cycles > longest) longest = last_report_cycles;
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE report_cycles %0d", longest);
  endtask

  // every case of a group, back to back at one word a cycle
  task automatic run_case_group(bit corner);
    int ids [$];
    for (int i = 0; i < case_count; i++) begin
      if (!full_case(i) && corner_case(i) == corner) ids.push_back(i);
    end
    if (ids.size() == 0) begin
      fail("no case in this group");
      return;
    end
    foreach (ids[i]) est_push(ids[i]);
    foreach (ids[i]) run_report(ids[i]);
  endtask

  // random input gaps and output backpressure, long stalls, and words held
  // while the subband queue fills
  task automatic run_backpressure();
    int ids [$];
    int pick [$];
    int held [$];
    short_cases(ids);
    foreach (ids[i]) begin
      if (report_estimate(ids[i]) < 3000) pick.push_back(ids[i]);
    end
    if (pick.size() == 0) begin
      fail("no case for backpressure");
      return;
    end
    foreach (pick[i]) est_push(pick[i]);
    foreach (pick[i]) begin
      est_gap_pct = 20 + 20 * (i % 3);
      rpt_busy_pct = 30 + 20 * (i % 3);
      if (i == 1) rpt_stall_at = $urandom_range(case_sub[pick[i]]);
      arm_report(pick[i]);
      if (i == 0) begin
        wait_words($urandom_range(case_words_in[pick[i]] - 1), 4 * case_words_in[pick[i]] + 200);
        est_pause = 1'b1;
        core_idle(600);
        est_pause = 1'b0;
      end
      if (i == 1) begin
        wait_output(rpt_stall_at, 3 * report_estimate(pick[i]));
        core_idle(1200);
        rpt_stall_at = -1;
      end
      await_done(pick[i], 3);
    end
    est_gap_pct = 0;
    rpt_busy_pct = 0;

    // A word held at the output lets the quantizer fill all four entries of
    // its subband queue behind it and the packer's skid register, and the
    // waiting entries must come out unchanged. That needs five subbands after
    // the held word.
    foreach (ids[i]) begin
      if (case_rank[ids[i]] == 2 && case_sub[ids[i]] >= 5 && held.size() < 2) held.push_back(ids[i]);
    end
    if (held.size() == 0) begin
      fail("no case fills the subband queue");
      return;
    end
    foreach (held[i]) est_push(held[i]);
    foreach (held[i]) begin
      rpt_stall_at = 0;
      arm_report(held[i]);
      for (int word = 0; word + 5 <= case_sub[held[i]]; word += 3) begin
        rpt_stall_at = word;
        wait_output(word, 3 * report_estimate(held[i]));
        wait_offered(3 * report_estimate(held[i]));
        core_idle(400);
      end
      rpt_stall_at = -1;
      await_done(held[i]);
    end
  endtask

  localparam logic [31:0] ILLEGAL_CFG [18] = '{
    32'h2213_0100, 32'h2213_0107, 32'h2213_0109, 32'h2213_0114, 32'h2213_0121, 32'h2213_013F,
    32'h2213_0020, 32'h2213_0520, 32'h2213_0720,
    32'h2200_0120, 32'h2214_0120, 32'h221F_0120,
    32'h2013_0120, 32'h2313_0120,
    32'h0213_0120, 32'h0E13_0120, 32'h4613_0120, 32'h7E13_0120
  };

  function automatic logic [31:0] random_legal_cfg();
    logic [31:0] value;
    case ($urandom_range(4))
      0: value = 32'd8;
      1: value = 32'd12;
      2: value = 32'd16;
      3: value = 32'd24;
      default: value = 32'd32;
    endcase
    value |= 32'($urandom_range(4, 1)) << 8;
    value |= 32'($urandom_range(19, 1)) << 16;
    value |= 32'($urandom_range(2, 1)) << 24;
    value |= 32'($urandom_range(16, 4)) << 26;
    return value;
  endfunction

  // three cases of pairwise different configurations, short ones first
  task automatic pick_distinct(ref int ids [$], output int a, output int b, output int c);
    a = -1;
    b = -1;
    c = -1;
    foreach (ids[i]) begin
      if (a < 0) a = ids[i];
      else if (b < 0 && case_cfg[ids[i]] != case_cfg[a]) b = ids[i];
      else if (b >= 0 && c < 0 && case_cfg[ids[i]] != case_cfg[a] && case_cfg[ids[i]] != case_cfg[b]) c = ids[i];
    end
    if (c < 0) begin
      fail("fewer than three configurations among the cases");
      a = -1;
    end
  endtask

  // register rules, CFG in every phase, DR-3, interrupts, clear against event
  task automatic run_config();
    int          ids [$];
    int          a, b, c, t;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] legal;
    bit          slverr;
    bit          must_refuse;
    bit          must_accept;
    bit          accepted;
    int          attempts;
    int          target;

    // register access rules
    reg_expect(ADDR_ID | 12'h3, ID_VALUE);
    check_unmapped(12'h01C);
    check_unmapped(12'h020);
    check_unmapped(12'h3FC);
    check_unmapped(12'hFFC);
    reg_write_refused(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_refused(ADDR_ID, 32'h0);
    reg_write_refused(ADDR_REPORTS, 32'h1234);
    reg_write_refused(12'h01C, 32'h1);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_REPORTS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_write(ADDR_INT_ENABLE, 32'hFFFF_FFF8);
    reg_expect(ADDR_INT_ENABLE, 32'h0);
    reg_write(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_INT_ENABLE, ALL_EVENTS);
    reg_write(ADDR_INT_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_INT_STATUS, 32'h0);

    // an illegal field is refused and changes nothing
    foreach (ILLEGAL_CFG[i]) begin
      reg_write_refused(ADDR_CFG, ILLEGAL_CFG[i]);
      reg_expect(ADDR_CFG, CFG_RESET);
    end

    // legal values with unused bits set
    for (int i = 0; i < 12; i++) begin
      legal = random_legal_cfg() | (~CFG_FIELDS & $urandom);
      reg_write(ADDR_CFG, legal);
      reg_expect(ADDR_CFG, legal & CFG_FIELDS);
    end

    short_cases(ids);
    pick_distinct(ids, a, b, c);
    if (a < 0) return;
    t = ids[0];
    est_push(a);
    est_push(b);
    est_push(c);

    // report a: refused while ENABLE is high, then in every phase while BUSY is
    reg_write(ADDR_CFG, case_cfg[a]);
    expect_report(a);
    reg_write(ADDR_CTRL, 32'h1);
    reg_write_refused(ADDR_CFG, case_cfg[b]);
    wait_started(200);
    reg_write_refused(ADDR_CFG, case_cfg[b]);
    reg_write(ADDR_CTRL, 32'h0);
    rpt_busy_pct = 40;
    rpt_stall_at = case_sub[a] / 2;
    fork
      begin
        wait_output(rpt_stall_at, 3 * report_estimate(a));
        core_idle(300);
        rpt_stall_at = -1;
      end
    join_none
    accepted = 1'b0;
    attempts = 0;
    while (!accepted && attempts < 3000) begin
      reg_write_result(ADDR_CFG, case_cfg[b], slverr);
      attempts++;
      must_refuse = apb_setup_time >= report_start_time + 4.0 * apb_period
                    && (reports_done < done_target || apb_setup_time <= last_done_time);
      must_accept = reports_done >= done_target && apb_setup_time >= last_done_time + 4.0 * apb_period;
      if (must_refuse && !slverr) fail("CFG write accepted while BUSY was high");
      if (must_accept && slverr) fail("CFG write refused with ENABLE and BUSY low");
      accepted = !slverr;
      if (!accepted && attempts % 7 == 3) begin
        reg_read(ADDR_STATUS, data);
        if (reports_done < done_target && data !== 32'h1) fail($sformatf("STATUS %h during a report", data));
      end
      apb_idle($urandom_range(2));
    end
    if (!accepted) fail("CFG write never accepted after report a");
    note($sformatf("%0d CFG writes tried during %s", attempts, case_name[a]));
    rpt_busy_pct = 0;
    take_done(a);
    reg_expect(ADDR_CFG, case_cfg[b]);

    // report b under the new configuration; DR-3 within it
    expect_report(b);
    reg_write(ADDR_CTRL, 32'h1);
    wait_started(200);
    apb_idle(4);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write_refused(ADDR_CFG, case_cfg[c]);
    reg_write(ADDR_CTRL, 32'h1);
    reg_write_refused(ADDR_CFG, case_cfg[c]);
    take_done(b);
    apb_idle(40);
    reg_write_refused(ADDR_CFG, case_cfg[c]);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_CFG, case_cfg[b]);
    reg_write(ADDR_CTRL, 32'h0);
    run_report(c);

    // interrupt mask and partial clears
    est_push(t);
    reg_write(ADDR_INT_ENABLE, 32'h0);
    irq_seen = 1'b0;
    arm_report(t);
    wait_reports(done_target, 3 * report_estimate(t) + 2000);
    apb_idle(8);
    reg_expect(ADDR_INT_STATUS, case_status[t]);
    if (irq_seen) fail("irq rose with INT_ENABLE clear");
    reg_write(ADDR_INT_ENABLE, CORE_RESET);
    apb_idle(3);
    if (irq !== 1'b0) fail("irq high for a masked event");
    reg_write(ADDR_INT_ENABLE, DONE);
    apb_idle(2);
    if (irq !== 1'b1) fail("irq low with DONE set and enabled");
    reg_write(ADDR_INT_STATUS, CORE_RESET | DEGENERATE);
    reg_expect(ADDR_INT_STATUS, DONE);
    apb_idle(2);
    if (irq !== 1'b1) fail("irq fell when other bits were cleared");
    reg_write(ADDR_INT_STATUS, DONE);
    reg_expect(ADDR_INT_STATUS, 32'h0);
    apb_idle(2);
    if (irq !== 1'b0) fail("irq stayed high after DONE was cleared");
    reg_write(ADDR_CTRL, 32'h0);
    reports_since_apb_reset++;

    // a clear write that meets the DONE event loses nothing
    for (int k = 0; k < 8; k++) begin
      est_push(t);
      arm_report(t);
      target = done_target;
      irq_seen = 1'b0;
      wait_reports(target, 3 * report_estimate(t) + 2000);
      apb_idle(k);
      reg_write(ADDR_INT_STATUS, DONE);
      apb_idle(8);
      reg_read(ADDR_INT_STATUS, status);
      if (!status[0] && !irq_seen) fail($sformatf("DONE lost to a clear write %0d cycles after the last word", k));
      if ((status & ~case_status[t]) != 32'h0) fail($sformatf("INT_STATUS %h after the clear write", status));
      reg_write(ADDR_INT_STATUS, ALL_EVENTS);
      reg_write(ADDR_CTRL, 32'h0);
      reports_since_apb_reset++;
    end
    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
    reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
  endtask

  // R2-1: the next report waits while ENABLE is still high from the last one
  task automatic run_carrier_switch();
    int ids [$];
    int a, b, c;
    int order [4];
    short_cases(ids);
    pick_distinct(ids, a, b, c);
    if (a < 0) return;
    order = '{a, b, c, a};
    foreach (order[i]) est_push(order[i]);
    reg_write(ADDR_CFG, case_cfg[a]);
    expect_report(a);
    reg_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 4; i++) begin
      take_done(order[i]);
      if (i == 3) break;
      if (est_valid !== 1'b1) fail("bench: next report is not waiting");
      apb_idle(30);
      reg_write_refused(ADDR_CFG, case_cfg[order[i + 1]]);
      reg_expect(ADDR_STATUS, 32'h0);
      reg_write(ADDR_CTRL, 32'h0);
      reg_write(ADDR_CFG, case_cfg[order[i + 1]]);
      expect_report(order[i + 1]);
      reg_write(ADDR_CTRL, 32'h1);
    end
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
  endtask

  // core reset alone at an input word, an output word, in the compute phase,
  // and for 1 us with ENABLE toggled
  task automatic run_reset_core();
    int          ids [$];
    int          m [$];
    int          id;
    int          target;
    int          word;
    logic [31:0] extra;
    logic [31:0] allowed;
    short_cases(ids);
    foreach (ids[i]) begin
      if (report_estimate(ids[i]) >= 1100 && m.size() < 3) m.push_back(ids[i]);
    end
    for (int i = ids.size() - 1; i >= 0 && m.size() < 3; i--) m.push_back(ids[i]);
    for (int i = 0; i < 16; i++) est_push(m[i % m.size()]);

    for (int round = 0; round < 8; round++) begin
      id = est_stream[0];
      rpt_busy_pct = (round == 2 || round == 3) ? 30 : 0;
      if (round == 2 || round == 3) rpt_stall_at = $urandom_range(case_sub[id]);
      arm_report(id);
      target = done_target;
      case (round)
        0, 1: begin
          word = $urandom_range(case_words_in[id] - 1);
          note($sformatf("core reset at input word %0d of %s", word, case_name[id]));
          wait_words(word, 2 * case_words_in[id] + 400);
          core_reset($urandom_range(40, 8), $urandom_range(7));
        end
        2, 3: begin
          note($sformatf("core reset at report word %0d of %s, output stalled", rpt_stall_at, case_name[id]));
          wait_output(rpt_stall_at, 3 * report_estimate(id));
          core_idle(round == 2 ? 1000 : $urandom_range(200));
          core_reset(round == 2 ? 8 : $urandom_range(20, 8), $urandom_range(7));
          rpt_stall_at = -1;
        end
        4: begin
          word = $urandom_range(case_sub[id]);
          note($sformatf("core reset at report word %0d of %s, output flowing", word, case_name[id]));
          wait_output(word, 3 * report_estimate(id));
          core_reset($urandom_range(20, 8), $urandom_range(7));
        end
        5: begin
          note($sformatf("core reset in the compute phase of %s", case_name[id]));
          wait_output(0, 3 * report_estimate(id));
          core_idle($urandom_range(200 * case_sub[id]));
          core_reset($urandom_range(20, 8), $urandom_range(7));
        end
        6: begin
          note($sformatf("core reset with %s finished and DONE crossing", case_name[id]));
          wait_reports(target, 3 * report_estimate(id));
          core_reset(8, $urandom_range(7));
        end
        default: begin
          // R2-5
          note($sformatf("1 us core reset during %s with ENABLE toggled", case_name[id]));
          wait_words($urandom_range(case_words_in[id] - 1), 2 * case_words_in[id] + 400);
          fork
            core_reset(int'(1000.0 / clk_period) + 1, $urandom_range(7));
            begin
              apb_idle(20);
              reg_write(ADDR_CTRL, 32'h0);
              apb_idle(10);
              reg_write(ADDR_CTRL, 32'h1);
              apb_idle(10);
              reg_write(ADDR_CTRL, 32'h0);
              apb_idle(5);
              reg_write(ADDR_CTRL, 32'h1);
            end
          join
        end
      endcase
      rpt_busy_pct = 0;

      // an access in the first cycle after the reset, the estimator holding a word
      reg_expect(ADDR_CTRL, 32'h1);
      core_reset_events(id, target, extra, allowed);
      recover_core_reset(extra, allowed, case_cfg[id]);

      // ENABLE is still high, so the core stays disarmed
      apb_idle(40);
      reg_write(ADDR_CTRL, 32'h0);
      run_report(est_stream[0]);
    end
    est_flush();
  endtask

  // APB reset alone during a report, while idle with ENABLE high, and around
  // the write that sets ENABLE
  task automatic run_reset_apb();
    int          ids [$];
    int          m;
    int          t;
    logic [31:0] data;
    bit          slverr;
    int          shift [8] = '{-2, -1, -1, 0, 0, 1, 1, 2};
    short_cases(ids);
    t = ids[0];
    m = -1;
    foreach (ids[i]) begin
      if (report_estimate(ids[i]) >= 800 && m < 0) m = ids[i];
    end
    if (m < 0) m = ids[ids.size() - 1];

    for (int round = 0; round < 3; round++) begin
      est_push(m);
      est_push(t);
      if (round == 2) rpt_stall_at = case_sub[m];
      arm_report(m);
      case (round)
        0: begin
          note($sformatf("APB reset during the input of %s", case_name[m]));
          wait_words($urandom_range(case_words_in[m] - 1), 2 * case_words_in[m] + 400);
          apb_reset($urandom_range(12, 4), $urandom_range(7));
        end
        1: begin
          note($sformatf("APB reset in the compute phase of %s", case_name[m]));
          wait_output(0, 3 * report_estimate(m));
          apb_reset($urandom_range(12, 4), $urandom_range(7));
        end
        default: begin
          // the last word is taken while the APB domain is in reset
          note($sformatf("%s ends during an APB reset", case_name[m]));
          wait_output(case_sub[m], 3 * report_estimate(m));
          fork
            apb_reset(12, $urandom_range(7));
            begin
              apb_idle(6);
              rpt_stall_at = -1;
            end
          join
        end
      endcase

      // an access in the first cycle after the reset, then the reset values
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_CTRL, 32'h0);
      reg_expect(ADDR_CFG, CFG_RESET);
      reg_expect(ADDR_INT_ENABLE, 32'h0);
      if (round < 2) begin
        reg_read(ADDR_STATUS, data);
        if (reports_done < done_target && data !== 32'h1) fail($sformatf("STATUS %h after an APB reset during a report", data));
        reg_write_result(ADDR_CFG, case_cfg[t], slverr);
        if (reports_done < done_target && !slverr) fail("CFG write accepted during a report after an APB reset");
        reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
        wait_reports(done_target, 3 * report_estimate(m));
        if (last_done_time > apb_rise_time + 8.0 * apb_period) begin
          wait_irq(2000, "DONE after the APB reset");
          @(negedge apb_clk);
          reg_expect(ADDR_INT_STATUS, case_status[m]);
          reports_since_apb_reset++;
        end
        else begin
          apb_idle(8);
          reg_read(ADDR_INT_STATUS, data);
          if (data[0]) reports_since_apb_reset++;
        end
        reg_write(ADDR_INT_STATUS, ALL_EVENTS);
      end
      else begin
        wait_reports(done_target, 1000);
        if (last_done_time >= apb_rise_time) fail("bench: report did not end during the APB reset");
        apb_idle(10);
        reg_expect(ADDR_INT_STATUS, 32'h0);
        reg_expect(ADDR_STATUS, 32'h0);
        reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
      end
      reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);

      // ENABLE was cleared, so the waiting report must not start
      apb_idle(30);
      run_report(t);
    end

    // R2-3
    note("APB reset while the core is idle with ENABLE high");
    est_push(t);
    est_push(t);
    arm_report(t);
    take_done(t);
    apb_idle(10);
    apb_reset($urandom_range(8, 4), $urandom_range(7));
    reg_expect(ADDR_CTRL, 32'h0);
    check_reset_registers();
    apb_idle(30);
    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
    run_report(t);

    // APB reset around the write that sets ENABLE: the core either stays
    // idle or runs the configuration that was written
    for (int k = 0; k < 8; k++) begin
      if (est_stream.size() == 0) est_push(t);
      reg_write(ADDR_CFG, case_cfg[t]);
      expect_report(t, 1'b1);
      note($sformatf("APB reset %0d cycles from the setup of the ENABLE write", shift[k]));
      @(negedge apb_clk);
      fork
        begin
          logic [31:0] unused;
          bit          refused;
          bit          aborted;
          apb_idle(4);
          apb_access(1'b1, ADDR_CTRL, 32'h1, unused, refused, aborted);
          if (!aborted && refused) fail("ENABLE write refused");
        end
        begin
          apb_idle(5 + shift[k]);
          #(apb_period / 2.0 + apb_offset(k));
          apb_rst_n = 1'b0;
          reports_since_apb_reset = 0;
          repeat (4) @(posedge apb_clk);
          #(apb_offset(k));
          apb_rst_n = 1'b1;
        end
      join
      apb_idle(8);
      if (!report_started && reports_done < done_target) begin
        drop_expectation();
        note("the core did not start");
      end
      else begin
        note("the core started");
        wait_reports(done_target, 3 * report_estimate(t));
      end
      reg_expect(ADDR_CFG, CFG_RESET);
      reg_expect(ADDR_CTRL, 32'h0);
      apb_idle(10);
      reg_write(ADDR_INT_STATUS, ALL_EVENTS);
      reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
    end
    est_flush();
  endtask

  // minimum lengths, alone and together, from random states, at eight offsets
  // within a cycle
  task automatic run_reset_min();
    int          ids [$];
    int          shortest [$];
    int          id;
    int          target;
    logic [31:0] data;
    logic [31:0] extra;
    logic [31:0] allowed;
    short_cases(ids);
    for (int i = 0; i < ids.size() && shortest.size() < 3; i++) shortest.push_back(ids[i]);

    for (int eighth = 0; eighth < 8; eighth++) begin
      for (int kind = 0; kind < 3; kind++) begin
        id = shortest[$urandom_range(shortest.size() - 1)];
        est_push(id);
        est_push(shortest[0]);
        est_gap_pct = $urandom_range(1) * 30;
        rpt_busy_pct = $urandom_range(1) * 40;
        if ($urandom_range(2) == 0) rpt_stall_at = $urandom_range(case_sub[id]);
        arm_report(id);
        target = done_target;
        core_idle($urandom_range(report_estimate(id) + 200));
        est_gap_pct = 0;
        rpt_busy_pct = 0;
        fork
          begin
            core_idle(40);
            rpt_stall_at = -1;
          end
        join_none
        case (kind)
          0: begin
            note($sformatf("core reset of 8 cycles at eighth %0d", eighth));
            core_reset(8, eighth);
            reg_expect(ADDR_CTRL, 32'h1);
            core_reset_events(id, target, extra, allowed);
            recover_core_reset(extra, allowed, case_cfg[id]);
            reg_write(ADDR_CTRL, 32'h0);
          end
          1: begin
            note($sformatf("APB reset of 4 cycles at eighth %0d", eighth));
            apb_reset(4, eighth);
            reg_expect(ADDR_ID, ID_VALUE);
            reg_expect(ADDR_CTRL, 32'h0);
            reg_expect(ADDR_CFG, CFG_RESET);
            reg_expect(ADDR_INT_ENABLE, 32'h0);
            reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
            wait_reports(target, 3 * report_estimate(id));
            apb_idle(12);
            reg_read(ADDR_INT_STATUS, data);
            if (last_done_time < apb_rise_time && data != 32'h0) begin
              fail($sformatf("INT_STATUS %h after an APB reset that the report ended before", data));
            end
            if (last_done_time > apb_rise_time + 8.0 * apb_period && data != case_status[id]) begin
              fail($sformatf("INT_STATUS %h after a report that ended after the APB reset", data));
            end
            if (data[0]) reports_since_apb_reset++;
            reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
            reg_write(ADDR_INT_STATUS, ALL_EVENTS);
          end
          default: begin
            note($sformatf("both resets for 8 APB cycles at eighth %0d", eighth));
            both_resets(8, eighth);
            reg_expect(ADDR_ID, ID_VALUE);
            check_reset_registers();
            reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
            est_restart_request = 1'b1;
            core_idle(2);
          end
        endcase
        apb_idle(4);
        if (irq !== 1'b0) fail("irq high after the reset was handled");
        run_report(est_stream[0]);
        est_flush();
      end
    end
  endtask

  // both resets at relative offsets, and each reset during each crossing
  task automatic run_reset_offsets();
    int          ids [$];
    int          t [2];
    int          id;
    int          prior;
    int          eighth;
    logic [31:0] data;
    real         shift;
    realtime     core_end;
    short_cases(ids);
    t[0] = ids[0];
    t[1] = ids[0];
    foreach (ids[i]) begin
      if (case_status[ids[i]][2] && t[1] == t[0] && report_estimate(ids[i]) < 3 * report_estimate(ids[0])) t[1] = ids[i];
    end

    // both resets, the core reset shifted in half APB cycles; the events of
    // the report before must not come back
    for (int step = -14; step <= 30; step += (step >= -4 && step <= 10) ? 1 : 2) begin
      id = t[(step + 14) % 2];
      est_push(id);
      run_report(id);
      shift = real'(step) / 2.0 * apb_period + real'($urandom_range(999)) * 0.0005 * apb_period;
      eighth = $urandom_range(7);
      note($sformatf("both resets, core reset %0.2f ns after the APB reset", shift));
      @(negedge apb_clk);
      fork
        begin
          apb_idle(14);
          apb_reset(4, eighth);
        end
        begin
          #(14.5 * apb_period + apb_offset(eighth) + shift);
          core_reset(8, $urandom_range(7));
        end
      join
      apb_idle(12);
      core_end = core_rise_time;
      reg_read(ADDR_INT_STATUS, data);
      note($sformatf("core reset ended %0.1f ns after the APB reset rose, INT_STATUS %h", core_end - apb_rise_time, data));
      if (data[0] || data[2]) fail($sformatf("INT_STATUS %h after both resets: phantom DONE or DEGENERATE", data));
      if (core_end < apb_fall_time - 6.0 * apb_period && data[1]) fail("CORE_RESET survived the APB reset");
      if (core_end > apb_rise_time + 9.0 * apb_period && !data[1]) fail("CORE_RESET lost after both resets");
      apb_idle(10);
      reg_read(ADDR_INT_STATUS, data);
      if (data[0] || data[2]) fail($sformatf("INT_STATUS %h later after both resets", data));
      reg_write(ADDR_INT_STATUS, ALL_EVENTS);
      reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
      reg_expect(ADDR_REPORTS, 32'h0);
    end

    // core reset alone while DONE crosses: neither event is lost
    for (int k = 0; k < 10; k++) begin
      id = t[k % 2];
      est_push(id);
      arm_report(id);
      wait_reports(done_target, 3 * report_estimate(id));
      @(posedge clk);
      #(real'(k) * apb_period / 2.0);
      note($sformatf("core reset %0d half APB cycles after the last word", k));
      core_reset(8, $urandom_range(7));
      recover_core_reset(case_status[id], 32'h0, case_cfg[id]);
      reg_write(ADDR_CTRL, 32'h0);
    end

    // APB reset alone while DONE crosses: nothing is raised afterwards
    for (int k = 0; k < 10; k++) begin
      id = t[k % 2];
      est_push(id);
      arm_report(id);
      wait_reports(done_target, 3 * report_estimate(id));
      @(posedge clk);
      #(real'(k) * apb_period / 2.0);
      note($sformatf("APB reset %0d half APB cycles after the last word", k));
      apb_reset(4, $urandom_range(7));
      apb_idle(12);
      reg_expect(ADDR_INT_STATUS, 32'h0);
      reg_expect(ADDR_REPORTS, 32'h0);
      apb_idle(20);
      reg_expect(ADDR_INT_STATUS, 32'h0);
      reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
    end

    // core reset while ENABLE crosses: the core comes back disarmed
    for (int k = 0; k < 8; k++) begin
      id = t[k % 2];
      est_push(id);
      est_push(id);
      reg_write(ADDR_CFG, case_cfg[id]);
      expect_report(id);
      prior = apb_completions;
      note($sformatf("core reset %0d cycles after the ENABLE write", k));
      fork
        reg_write(ADDR_CTRL, 32'h1);
        begin
          wait (apb_completions != prior);
          #(real'(k) * clk_period);
          core_reset(8, $urandom_range(7));
        end
      join
      recover_core_reset(32'h0, 32'h0, case_cfg[id]);
      apb_idle(20);
      reg_write(ADDR_CTRL, 32'h0);
      run_report(est_stream[0]);
      est_flush();
    end
  endtask

  // CFG copy into the core, seen at the ports
  // A core that copied a wrong, mixed or stale CFG sends a report of another
  // length or content than the reference, so every report here is armed with
  // the case whose CFG was written last before ENABLE.
  task automatic copy_write(logic [31:0] word, bit taken);
    if (taken) reg_write(ADDR_CFG, word);
    else reg_write_refused(ADDR_CFG, word);
  endtask

  // CFG writes, ENABLE changes and both resets around the copy into the core
  task automatic run_cfg_copy();
    int          ids [$];
    int          trio [3];
    int          full;
    int          x, y;
    int          first_report;
    int          copied;
    int          skipped;
    bit          slverr;
    logic [31:0] status;
    logic [31:0] unused;
    short_cases(ids);
    pick_distinct(ids, trio[0], trio[1], trio[2]);
    full = find_case("full_a");
    if (trio[0] < 0 || full < 0 || case_cfg[full] != CFG_RESET) begin
      fail("cfg_copy needs three short configurations and full_a at the reset CFG");
      return;
    end
    first_report = reports_done;
    copied = 0;
    skipped = 0;
    core_idle(2);

    // reset values, and a report under them
    reg_expect(ADDR_CFG, CFG_RESET);
    est_push(full);
    expect_report(full);
    reg_write(ADDR_CTRL, 32'h1);
    wait_started(200);
    await_done(full);

    // The write before ENABLE is copied whole at every gap, and a write
    // right behind ENABLE is refused. The last rounds put an illegal write
    // between the two.
    for (int round = 0; round < 16; round++) begin
      x = trio[round % 3];
      y = trio[(round + 1) % 3];
      est_push(x);
      copy_write(case_cfg[y], 1'b1);
      copy_write(case_cfg[x], 1'b1);
      if (round < 12) apb_idle(round % 4);
      else copy_write(ILLEGAL_CFG[round - 3], 1'b0);
      expect_report(x);
      reg_write(ADDR_CTRL, 32'h1);
      apb_idle(round % 3);
      copy_write(case_cfg[y], 1'b0);
      copy_write(ILLEGAL_CFG[round], 1'b0);
      wait_started(200);
      reg_expect(ADDR_CFG, case_cfg[x] & CFG_FIELDS);
      await_done(x);
    end

    // ENABLE cleared after a report, CFG written right behind it
    for (int gap = 0; gap < 3; gap++) begin
      x = trio[gap];
      y = trio[(gap + 2) % 3];
      est_push(x);
      est_push(y);
      copy_write(case_cfg[x], 1'b1);
      expect_report(x);
      reg_write(ADDR_CTRL, 32'h1);
      take_done(x);
      copy_write(case_cfg[y], 1'b0);
      reg_expect(ADDR_CFG, case_cfg[x] & CFG_FIELDS);
      reg_write(ADDR_CTRL, 32'h0);
      apb_idle(gap);
      copy_write(case_cfg[y], 1'b1);
      expect_report(y);
      reg_write(ADDR_CTRL, 32'h1);
      wait_started(200);
      await_done(y);
    end

    // ENABLE set and cleared at once: BUSY already refuses the next CFG
    // write, and toggling ENABLE during the report starts nothing more
    x = trio[0];
    est_push(x);
    est_push(x);
    copy_write(case_cfg[x], 1'b1);
    expect_report(x);
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_CTRL, 32'h0);
    copy_write(case_cfg[trio[1]], 1'b0);
    reg_write(ADDR_CTRL, 32'h1);
    copy_write(case_cfg[trio[2]], 1'b0);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    take_done(x);
    apb_idle(30);
    reg_expect(ADDR_STATUS, 32'h0);
    copy_write(case_cfg[trio[1]], 1'b0);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CFG, case_cfg[x] & CFG_FIELDS);
    expect_report(x);
    reg_write(ADDR_CTRL, 32'h1);
    wait_started(200);
    await_done(x);

    // CFG polled while BUSY falls, ENABLE set right behind the write taken
    x = trio[1];
    y = trio[2];
    est_push(x);
    est_push(y);
    copy_write(case_cfg[x], 1'b1);
    expect_report(x);
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_CTRL, 32'h0);
    wait_output(case_sub[x], 3 * report_estimate(x));
    slverr = 1'b1;
    for (int i = 0; i < 400 && slverr; i++) reg_write_result(ADDR_CFG, case_cfg[y], slverr);
    if (slverr) fail("CFG write never taken after the report");
    if (cur_case >= 0) fail("CFG write taken before the last report word");
    expect_report(y);
    reg_write(ADDR_CTRL, 32'h1);
    wait_irq(2000, {"DONE of ", case_name[x]});
    @(negedge apb_clk);
    reg_expect(ADDR_INT_STATUS, case_status[x]);
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    reports_since_apb_reset++;
    apb_idle(2);
    wait_started(200);
    reg_expect(ADDR_CFG, case_cfg[y] & CFG_FIELDS);
    await_done(y);

    // APB reset input falling from 3.5 cycles before the ENABLE write lands
    // to 1.5 cycles after it, in quarter cycles. The core either sends the
    // whole report of the written CFG or starts none, and CFG returns to the
    // reset value either way.
    x = trio[0];
    for (int step = -14; step <= 6; step++) begin
      if (est_stream.size() == 0) est_push(x);
      copy_write(case_cfg[x], 1'b1);
      expect_report(x, 1'b1);
      @(negedge apb_clk);
      fork
        begin
          bit refused;
          bit aborted;
          apb_idle(4);
          apb_access(1'b1, ADDR_CTRL, 32'h1, unused, refused, aborted);
          if (!aborted && refused) fail("ENABLE write refused");
        end
        begin
          #((6.5625 + real'(step) / 4.0) * apb_period);
          apb_rst_n = 1'b0;
          reports_since_apb_reset = 0;
          repeat (4) @(posedge apb_clk);
          #(apb_offset($urandom_range(7)));
          apb_rst_n = 1'b1;
        end
      join
      apb_idle(8);

      // est_ready rises a few core cycles after a copy, well inside the
      // eight APB cycles above. A report that starts later is caught by the
      // core-side monitor, which no longer expects one.
      if (!report_started && reports_done < done_target) begin
        note($sformatf("APB reset %0.2f cycles from the ENABLE write: no report", real'(step) / 4.0));
        drop_expectation();
        skipped++;
      end
      else begin
        note($sformatf("APB reset %0.2f cycles from the ENABLE write: report", real'(step) / 4.0));
        wait_reports(done_target, 3 * report_estimate(x));
        copied++;
      end
      reg_expect(ADDR_CFG, CFG_RESET);
      reg_expect(ADDR_CTRL, 32'h0);
      apb_idle(10);
      reg_read(ADDR_INT_STATUS, status);
      if ((status & DONE) != 0) reports_since_apb_reset++;
      reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    end
    est_flush();
    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);

    // core reset input falling from four core cycles before the ENABLE
    // write lands to four after it, in half cycles. Whatever the core began
    // is dropped, and the next ENABLE sends the written CFG's report whole.
    x = trio[1];
    for (int step = -8; step <= 8; step++) begin
      est_push(x);
      est_push(x);
      copy_write(case_cfg[x], 1'b1);
      expect_report(x);
      @(negedge apb_clk);
      fork
        reg_write(ADDR_CTRL, 32'h1);
        begin
          #(2.5 * apb_period + (real'(step) / 2.0 + 0.0625) * clk_period);
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(core_offset($urandom_range(7)));
          rst_n = 1'b1;
        end
      join
      note($sformatf("core reset %0.1f core cycles from the ENABLE write", real'(step) / 2.0));
      recover_core_reset(32'h0, 32'h0, case_cfg[x]);
      reg_write(ADDR_CTRL, 32'h0);
      expect_report(x);
      reg_write(ADDR_CTRL, 32'h1);
      wait_started(200);
      await_done(x);
      est_flush();
    end

    note($sformatf("%0d reports checked; around the APB reset %0d sent and %0d not started",
                   reports_done - first_report, copied, skipped));
  endtask

  // STATUS.IRQ through events, enable changes, clears and resets
  // The APB master checks each STATUS read. Reads here are spaced one or
  // two cycles apart at random, so that some setup cycle meets each change
  // of irq.
  task automatic poll_status(int reads);
    logic [31:0] data;
    for (int i = 0; i < reads; i++) begin
      reg_read(ADDR_STATUS, data);
      apb_idle($urandom_range(1));
    end
  endtask

  task automatic expect_irq(bit pending);
    reg_expect(ADDR_STATUS, pending ? IRQ_PENDING : 32'h0);
    if (irq !== pending) fail($sformatf("irq %b, expected %b", irq, pending));
  endtask

  // a report to its DONE, polling STATUS while the events cross
  task automatic report_events(int id);
    est_push(id);
    arm_report(id);
    wait_output(case_sub[id], 3 * report_estimate(id));
    for (int i = 0; i < 200 && reports_done != done_target; i++) poll_status(1);
    wait_reports(done_target, 10);
    poll_status(10);
    reg_write(ADDR_CTRL, 32'h0);
    reports_since_apb_reset++;
  endtask

  // enable and disable the pending bits, then clear them, each followed
  // by STATUS reads at every gap from the write
  task automatic toggle_pending(logic [31:0] pending, logic [31:0] final_enable);
    for (int gap = 0; gap < 3; gap++) begin
      reg_write(ADDR_INT_ENABLE, pending);
      apb_idle(gap);
      poll_status(2);
      expect_irq(1'b1);
      reg_write(ADDR_INT_ENABLE, ~pending & ALL_EVENTS);
      apb_idle(gap);
      poll_status(2);
      expect_irq(1'b0);
    end
    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
    apb_idle(2);
    expect_irq(1'b1);
    for (int b = 0; b < 3; b++) begin
      if (!pending[b]) continue;
      reg_write(ADDR_INT_STATUS, 32'(1 << b));
      poll_status(2);
    end
    expect_irq(1'b0);
    reg_expect(ADDR_INT_STATUS, 32'h0);
    reg_write(ADDR_INT_ENABLE, final_enable);
  endtask

  task automatic run_status_irq();
    int          ids [$];
    int          plain;
    int          degenerate;
    int          id;
    logic [31:0] mask;
    logic [31:0] pending;
    logic [31:0] data;
    short_cases(ids);
    plain = -1;
    degenerate = -1;
    foreach (ids[i]) begin
      if (plain < 0 && case_status[ids[i]] == DONE) plain = ids[i];
      if (degenerate < 0 && case_status[ids[i]] == (DONE | DEGENERATE)) degenerate = ids[i];
    end
    if (plain < 0 || degenerate < 0) begin
      fail("status_irq needs a plain and a degenerate short case");
      return;
    end
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    apb_idle(2);
    expect_irq(1'b0);

    // each event with its own enable bit set, then with it clear
    for (int round = 0; round < 6; round++) begin
      case (round)
        0: begin mask = DONE; pending = DONE; end
        1: begin mask = CORE_RESET | DEGENERATE; pending = DONE; end
        2: begin mask = DEGENERATE; pending = DONE | DEGENERATE; end
        3: begin mask = CORE_RESET; pending = DONE | DEGENERATE; end
        4: begin mask = CORE_RESET; pending = CORE_RESET; end
        default: begin mask = DONE | DEGENERATE; pending = CORE_RESET; end
      endcase
      note($sformatf("events %h with INT_ENABLE %h", pending, mask));
      reg_write(ADDR_INT_ENABLE, mask);
      poll_status(2);
      if (pending[1]) begin
        core_reset(8, $urandom_range(7));
        poll_status(16);
      end
      else report_events(pending[2] ? degenerate : plain);
      reg_expect(ADDR_INT_STATUS, pending);
      expect_irq((pending & mask) != 0);
      toggle_pending(pending, mask);
    end

    // The first access after each kind of reset reads STATUS. A core reset
    // leaves the APB registers, so IRQ is whatever was pending before it.
    for (int eighth = 0; eighth < 8; eighth++) begin
      id = eighth[0] ? degenerate : plain;
      mask = eighth[1] ? CORE_RESET : DONE;
      reg_write(ADDR_INT_ENABLE, mask);
      if (eighth[2]) report_events(id);
      pending = eighth[2] ? case_status[id] : 32'h0;
      apb_idle(8);
      expect_irq((pending & mask) != 0);

      note($sformatf("core reset at eighth %0d, INT_STATUS %h, INT_ENABLE %h", eighth, pending, mask));
      core_reset(8, eighth);
      reg_read(ADDR_STATUS, data);
      if (data !== (((pending & mask) != 0) ? IRQ_PENDING : 32'h0)) begin
        fail($sformatf("STATUS %h in the first access after a core reset", data));
      end
      poll_status(12);
      reg_expect(ADDR_INT_STATUS, pending | CORE_RESET);
      expect_irq(((pending | CORE_RESET) & mask) != 0);

      note($sformatf("APB reset at eighth %0d, INT_STATUS %h, INT_ENABLE %h", eighth, pending | CORE_RESET, mask));
      apb_reset(4 + eighth % 3, eighth);
      reg_expect(ADDR_STATUS, 32'h0);
      poll_status(4);
      reg_expect(ADDR_INT_STATUS, 32'h0);
      reg_expect(ADDR_INT_ENABLE, 32'h0);
      reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
      poll_status(4);
      expect_irq(1'b0);

      if (eighth % 4 == 3) begin
        note($sformatf("both resets at eighth %0d", eighth));
        reg_write(ADDR_INT_STATUS, ALL_EVENTS);
        report_events(plain);
        expect_irq(1'b1);
        both_resets(8, eighth);
        reg_expect(ADDR_STATUS, 32'h0);
        poll_status(8);
        check_reset_registers();
        reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
        expect_irq(1'b0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime >= watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        end_run();
      end
    end
  end

  initial begin : main
    initialize();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    apb_phase = 3.217 + real'(seed % 7) * 0.611;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    note($sformatf("test %s, seed %0d, clk %0.5f ns, LANES %0d", test_name, seed, clk_period, LANES));
    read_case_list();
    if (errors != 0) end_run();
    power_on();

    case (test_name)
      "workload":       run_workload();
      "cases_config":   run_case_group(1'b0);
      "cases_corner":   run_case_group(1'b1);
      "backpressure":   run_backpressure();
      "config":         run_config();
      "carrier_switch": run_carrier_switch();
      "reset_core":     run_reset_core();
      "reset_apb":      run_reset_apb();
      "reset_min":      run_reset_min();
      "reset_offsets":  run_reset_offsets();
      "cfg_copy":       run_cfg_copy();
      "status_irq":     run_status_irq();
      default:          fail({"unknown test ", test_name});
    endcase

    core_idle(50);
    end_run();
  end

endmodule
