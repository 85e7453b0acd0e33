// Top-level testbench of how core events reach INT_STATUS and REPORTS
`timescale 1ns/1ps

// Every delay follows the clock periods, which come from plusargs.
/* verilator lint_off ZERODLY */

module events_tb;

  import serpens_pkg::LANES;

  localparam int MAX_CASES = 64;
  localparam int MAX_IN = 2432;
  localparam int MAX_OUT = 20;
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
  localparam logic [31:0] ID_VALUE = 32'h5343_0101;

  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] DEGENERATE = 32'h4;
  localparam logic [31:0] ALL_EVENTS = 32'h7;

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
  int    max_errors;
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
  int           case_count;
  logic [127:0] in_words [MAX_CASES * MAX_IN];
  logic [63:0]  out_words [MAX_CASES * MAX_OUT];

  // clock edges and core reset edges
  localparam int EDGE_HISTORY = 1024;

  int unsigned core_edges;
  int unsigned apb_edges;
  realtime     clk_edge_time [EDGE_HISTORY];
  realtime     apb_edge_time [EDGE_HISTORY];
  int unsigned core_fall_edge;
  int unsigned core_rise_edge;
  realtime     core_rise_time;

  // estimator model
  int est_stream [$];
  int est_pos;
  bit est_holding;
  bit est_restart_request;

  // encoder model
  int          rpt_stall_at;
  bit          rpt_waiting;
  logic [63:0] rpt_held_data;
  logic        rpt_held_last;

  // report the core is expected to run
  int          cur_case;
  int          in_left;
  bit          out_active;
  int          out_idx;
  bit          core_dropped;
  int          reports_done;
  int          done_target;
  int          last_done_case;
  int unsigned last_done_edge;

  // software view
  int      reports_since_apb_reset;
  realtime apb_setup_time;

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
    test_name = "";
    case_dir = "tests/cases";
    seed = 1;
    clk_period = 0.678168;
    apb_period = 10.0;
    apb_phase = 3.217;
    watchdog_us = 400.0;
    max_errors = 10;
    errors = 0;
    case_count = 0;
    core_edges = 0;
    apb_edges = 0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    core_rise_time = 0.0;
    est_stream = {};
    est_pos = 0;
    est_holding = 1'b0;
    est_restart_request = 1'b0;
    rpt_stall_at = -1;
    rpt_waiting = 1'b0;
    rpt_held_data = '0;
    rpt_held_last = 1'b0;
    cur_case = -1;
    in_left = 0;
    out_active = 1'b0;
    out_idx = 0;
    core_dropped = 1'b1;
    reports_done = 0;
    done_target = 0;
    last_done_case = -1;
    last_done_edge = 0;
    reports_since_apb_reset = 0;
    apb_setup_time = 0.0;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, clk edge %0d: %s", $realtime, core_edges, message);
    if (errors >= max_errors) $fatal(1, "BENCH FAIL: %0d errors, stopping", errors);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clock edges
  initial forever begin
    @(posedge clk);
    core_edges++;
    clk_edge_time[core_edges % EDGE_HISTORY] = $realtime;
  end

  initial forever begin
    @(rst_n);
    if (rst_n === 1'b1) begin
      core_rise_edge = core_edges;
      core_rise_time = $realtime;
    end
    else core_fall_edge = core_edges;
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
  endtask

  function automatic bit full_case(int id);
    string prefix;
    prefix = "full";
    if (id < 0 || id >= case_count) return 1'b0;
    if (case_name[id].len() < prefix.len()) return 1'b0;
    return case_name[id].substr(0, prefix.len() - 1) == prefix;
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
  // Core side: estimator, encoder and report checker
  // ---------------------------------------------------------------------------

  function automatic void drop_expectation();
    cur_case = -1;
    in_left = 0;
    out_active = 1'b0;
    out_idx = 0;
  endfunction

  function automatic void expect_report(int id);
    if (cur_case >= 0) fail($sformatf("bench: %s armed while %s is in flight", case_name[id], case_name[cur_case]));
    if (est_stream.size() == 0 || est_stream[0] != id || est_pos != 0) begin
      fail($sformatf("bench: estimator is not at the start of %s", case_name[id]));
    end
    cur_case = id;
    in_left = case_words_in[id];
    out_active = 1'b0;
    out_idx = 0;
    done_target = reports_done + 1;
  endfunction

  function automatic void accept_word();
    if (in_left == 0) return;
    if (est_stream[0] != cur_case) fail("bench: estimator stream is not the armed report");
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
      last_done_case = cur_case;
      last_done_edge = edge_number;
      reports_done++;
      note($sformatf("%s done", case_name[cur_case]));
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

      // estimator
      if (est_restart_request) begin
        est_restart_request = 1'b0;
        if (est_pos != 0) begin
          void'(est_stream.pop_front());
          est_pos = 0;
        end
        est_holding = 1'b0;
      end
      if (!est_holding) begin
        if (est_stream.size() != 0) begin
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
        accept_word();
        est_pos++;
        if (est_pos == case_words_in[est_stream[0]]) begin
          void'(est_stream.pop_front());
          est_pos = 0;
        end
      end
      est_holding = est_valid && !take_word;

      // encoder
      rpt_ready = !(out_active && out_idx == rpt_stall_at);
      take_report = rpt_ready && rpt_valid === 1'b1;
      if (take_report && out_active) take_report_word(next_edge);
      rpt_waiting = rpt_valid === 1'b1 && !rpt_ready;
      rpt_held_data = rpt_data;
      rpt_held_last = rpt_last;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // Requests go to one master process, which also checks the response, so
  // that each call site stays small.
  typedef enum int {OP_READ, OP_EXPECT, OP_WRITE} apb_op_t;
  apb_op_t     apb_req_op;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_req_mask;
  logic [31:0] apb_rsp_rdata;
  int          apb_requests = 0;
  int          apb_served = 0;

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

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_request(OP_READ, 1'b0, addr, '0, '0);
    data = apb_rsp_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    apb_request(OP_EXPECT, 1'b0, addr, expected, mask);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    apb_request(OP_WRITE, 1'b1, addr, data, '0);
  endtask

  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_requests != apb_served);
      apb_rsp_rdata = '0;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_req_write;
      apb_paddr = apb_req_addr;
      apb_pwdata = apb_req_write ? apb_req_wdata : $urandom;
      apb_setup_time = $realtime + apb_period / 2.0;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
        @(negedge apb_clk);
        waits++;
      end
      if (apb_pready !== 1'b1) fail($sformatf("APB access to %h never completed", apb_req_addr));
      else begin
        apb_rsp_rdata = apb_prdata;
        if (apb_pslverr !== 1'b0) fail($sformatf("access to %h refused", apb_req_addr));
        else if (apb_req_op == OP_EXPECT && (apb_prdata & apb_req_mask) !== (apb_req_wdata & apb_req_mask)) begin
          fail($sformatf("register %h reads %h, expected %h", apb_req_addr, apb_prdata & apb_req_mask,
                         apb_req_wdata & apb_req_mask));
        end
        @(posedge apb_clk);
        #(apb_period / 4.0);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_served++;
    end
  end

  task automatic apb_idle(int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_irq(int core_cycles, string what);
    int limit;
    limit = int'(real'(core_cycles) * clk_period / apb_period) + 1;
    for (int i = 0; i <= limit; i++) begin
      if (irq === 1'b1) return;
      @(negedge apb_clk);
    end
    fail({"no interrupt for ", what});
  endtask

  task automatic wait_words(int count, int core_cycles);
    int words;
    words = 0;
    for (int i = 0; i <= core_cycles; i++) begin
      if (cur_case >= 0) words = case_words_in[cur_case] - in_left;
      if (words >= count || out_active) return;
      @(negedge clk);
    end
    fail($sformatf("estimate word %0d never taken", count));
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

  function automatic void est_push(int id);
    est_stream.push_back(id);
  endfunction

  // write CFG, then set ENABLE; ENABLE is low and the core idle beforehand
  task automatic arm_report(int id);
    reg_write(ADDR_CFG, case_cfg[id]);
    expect_report(id);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // DONE with the case's status, then ENABLE cleared, REPORTS and BUSY checked
  task automatic run_report(int id);
    logic [31:0] status;
    arm_report(id);
    wait_irq(3 * report_estimate(id) + 4000, {"DONE of ", case_name[id]});
    @(negedge apb_clk);
    reg_read(ADDR_INT_STATUS, status);
    if (reports_done != done_target || last_done_case != id) fail({"DONE before the last word of ", case_name[id]});
    if (status !== case_status[id]) begin
      fail($sformatf("%s: INT_STATUS %h, expected %h", case_name[id], status, case_status[id]));
    end
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    reports_since_apb_reset++;
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
    reg_expect(ADDR_STATUS, 32'h0);
    if (irq !== 1'b0) fail("irq still high after INT_STATUS was cleared");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic real core_offset(int eighth);
    return clk_period * real'(2 * eighth + 1) / 16.0;
  endfunction

  task automatic core_reset(int cycles, int eighth);
    @(posedge clk);
    #(core_offset(eighth));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(core_offset(eighth));
    rst_n = 1'b1;
  endtask

  // both resets low for 8 apb_clk cycles, then an access at once
  task automatic power_on();
    repeat (8) @(posedge apb_clk);
    #(apb_period * 7.0 / 16.0);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CFG, CFG_RESET);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_INT_STATUS, 32'h0);
    reg_expect(ADDR_INT_ENABLE, 32'h0);
    reg_expect(ADDR_REPORTS, 32'h0);
    if (irq !== 1'b0) fail("irq high after power-on");
    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
  endtask

  task automatic end_run();
    if (cur_case >= 0) fail({case_name[cur_case], " was left unfinished"});
    if (errors != 0) $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Event timing at the ports
  // ---------------------------------------------------------------------------

  // irq is INT_STATUS & INT_ENABLE registered on apb_clk. With one bit
  // enabled, the edge before the one that raises irq is the edge that set
  // the bit, so events are timed at the ports.
  localparam int EVENT_EDGES = 3;

  // An event waits for the acknowledge of one still crossing, which can
  // cost three edges more.
  localparam int EVENT_EDGES_LATE = 6;

  bit          irq_after [EDGE_HISTORY];
  int unsigned irq_rise_edge = 0;
  int          irq_rises = 0;

  // figures: DONE, DEGENERATE, CORE_RESET alone, behind a DONE, after close resets
  localparam int DELAY_KINDS = 5;
  typedef enum bit [2:0] {DELAY_DONE, DELAY_DEGENERATE, DELAY_RESET, DELAY_RESET_BEHIND, DELAY_RESET_CLOSE} delay_kind_t;
  int delay_low [DELAY_KINDS];
  int delay_high [DELAY_KINDS];
  int delay_count [DELAY_KINDS];

  initial begin : apb_times
    bit high;
    high = 1'b0;
    forever begin
      @(posedge apb_clk);
      apb_edges++;
      apb_edge_time[apb_edges % EDGE_HISTORY] = $realtime;
      @(negedge apb_clk);
      irq_after[apb_edges % EDGE_HISTORY] = irq === 1'b1;
      if (irq === 1'b1 && !high) begin
        irq_rises++;
        irq_rise_edge = apb_edges - 1;
      end
      high = irq === 1'b1;
    end
  end

  // apb_clk edges after time t, up to and including edge number last
  function automatic int apb_edges_after(realtime t, int unsigned last);
    int count;
    count = 0;
    for (int unsigned k = last; k > 0 && count < EDGE_HISTORY / 2; k--) begin
      if (apb_edge_time[k % EDGE_HISTORY] <= t) break;
      count++;
    end
    return count;
  endfunction

  // number of the apb_clk edge at time t
  function automatic int unsigned apb_edge_at(realtime t);
    for (int unsigned k = apb_edges; k > 0 && k + EDGE_HISTORY / 2 > apb_edges; k--) begin
      if (apb_edge_time[k % EDGE_HISTORY] < t + 0.001 && apb_edge_time[k % EDGE_HISTORY] > t - 0.001) return k;
    end
    return 0;
  endfunction

  function automatic realtime clk_edge_at(int unsigned number);
    return clk_edge_time[number % EDGE_HISTORY];
  endfunction

  function automatic void clear_delays();
    for (int i = 0; i < DELAY_KINDS; i++) begin
      delay_low[i] = 1000;
      delay_high[i] = -1;
      delay_count[i] = 0;
    end
  endfunction

  function automatic void record_delay(delay_kind_t kind, int edges);
    if (edges < delay_low[kind]) delay_low[kind] = edges;
    if (edges > delay_high[kind]) delay_high[kind] = edges;
    delay_count[kind]++;
  endfunction

  function automatic string delay_text(delay_kind_t kind);
    if (delay_count[kind] == 0) return "none";
    return $sformatf("%0d to %0d edges in %0d", delay_low[kind], delay_high[kind], delay_count[kind]);
  endfunction

  // waits for the next rise of irq and gives the edge that set the bit
  task automatic wait_irq_rise(int rises_before, string what, output int unsigned set_edge);
    set_edge = 0;
    for (int i = 0; i < 40 && irq_rises == rises_before; i++) @(posedge apb_clk);
    @(negedge apb_clk);
    if (irq_rises == rises_before) fail({"irq never rose for ", what});
    else set_edge = irq_rise_edge;
  endtask

  // DONE or DEGENERATE from the clk edge two after the one that took rpt_last
  function automatic void check_report_delay(delay_kind_t kind, int unsigned set_edge, string what);
    int edges;
    edges = apb_edges_after(clk_edge_at(last_done_edge + 2), set_edge);
    record_delay(kind, edges);
    if (edges != EVENT_EDGES) begin
      fail($sformatf("%s set at apb_clk edge %0d after clk edge T+2, expected %0d", what, edges, EVENT_EDGES));
    end
  endfunction

  // CORE_RESET from the fourth clk edge after rst_n rose
  function automatic int reset_delay(int unsigned set_edge);
    return apb_edges_after(clk_edge_at(core_rise_edge + 4), set_edge);
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // a plain and a degenerate short case
  task automatic pick_event_cases(output int plain, output int degenerate);
    int ids [$];
    short_cases(ids);
    plain = -1;
    degenerate = -1;
    foreach (ids[i]) begin
      if (plain < 0 && case_status[ids[i]] == DONE) plain = ids[i];
      if (degenerate < 0 && case_status[ids[i]] == (DONE | DEGENERATE)) degenerate = ids[i];
    end
    if (plain < 0 || degenerate < 0) fail("no plain or no degenerate short case");
  endtask

  // arm id with the events in mask enabled, and hold its last word at the
  // output until released
  task automatic hold_last_word(int id, logic [31:0] mask);
    est_push(id);
    rpt_stall_at = case_sub[id];
    reg_write(ADDR_INT_ENABLE, mask);
    arm_report(id);
    wait_output(case_sub[id], 3 * report_estimate(id));
    for (int i = 0; i < 3 * report_estimate(id) && !(rpt_valid === 1'b1 && rpt_last === 1'b1); i++) @(negedge clk);
    core_idle(2);
    if (!(rpt_valid === 1'b1 && rpt_last === 1'b1 && out_idx == case_sub[id])) begin
      fail($sformatf("%s: last word not held at the output", case_name[id]));
    end
  endtask

  // Waits for an apb_clk edge P0 that has a clk edge between offset and
  // offset + window ns after it, to be edge T+2 of the held report, and
  // returns one apb_clk cycle ahead of P0 with the times of P0 and of T-1.
  // The clk phase drifts from one apb_clk cycle to the next, so a window
  // narrower than a clk cycle is met within a few cycles.
  task automatic find_report_end(real offset, real window, output realtime start, output realtime release_time);
    realtime period;
    realtime last;
    realtime target;
    realtime next;
    for (int i = 0; i < 400; i++) begin
      @(posedge apb_clk);
      last = clk_edge_at(core_edges);
      period = last - clk_edge_at(core_edges - 1);
      start = $realtime + apb_period;
      target = start + offset;
      next = last + real'($ceil((target - last + 0.0005) / period)) * period;
      if (next < target + window - 0.0005) begin
        release_time = next - 3.0 * period;
        return;
      end
    end
    fail($sformatf("bench: no clk edge %0.2f ns after an apb_clk edge", offset));
    release_time = $realtime;
  endtask

  // The last word of id is taken so that clk edge T+2 lies offset ns after
  // an apb_clk edge P0, and with fall > 0 rst_n falls in the fall-th clk
  // cycle after T. INT_STATUS is read back to back with the first setup
  // phase ending lag + 1 edges after P0, and the bit in mask is timed from
  // irq.
  task automatic event_trial(int id, real offset, real window, int lag, logic [31:0] mask, int fall, int eighth);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] report_bits;
    bit          reported;
    int          complete;
    int          rises;
    int          edges;
    int unsigned set_edge;
    realtime     start;
    realtime     release_time;
    realtime     report_end;
    expected = case_status[id] | ((fall > 0) ? CORE_RESET : 32'h0);
    hold_last_word(id, mask);
    rises = irq_rises;
    find_report_end(offset, window, start, release_time);
    fork
      begin
        while ($realtime < release_time - 0.0005) @(posedge clk);
        rpt_stall_at = -1;
        if (fall > 0) begin
          wait (reports_done == done_target);
          repeat (fall - 1) @(posedge clk);
          core_reset(8, eighth);
        end
      end
      begin
        @(posedge apb_clk);
        apb_idle(lag);
        reported = 1'b0;
        complete = 0;
        for (int i = 0; i < 40 && complete < 3; i++) begin
          reg_read(ADDR_INT_STATUS, data);
          report_bits = data & (DONE | DEGENERATE);
          if (data[2] && !data[0]) fail($sformatf("%s: INT_STATUS %h, DEGENERATE without DONE", case_name[id], data));
          if (data[1] && !data[0]) begin
            fail($sformatf("%s: INT_STATUS %h, CORE_RESET without the DONE of the report before it", case_name[id], data));
          end
          if (data[0] && reports_done != done_target) fail($sformatf("%s: DONE before its last word", case_name[id]));
          if ((data & ~expected) != 32'h0) begin
            fail($sformatf("%s: INT_STATUS %h, expected at most %h", case_name[id], data, expected));
          end
          if (!reported && report_bits != 32'h0) begin
            reported = 1'b1;
            if (report_bits != (case_status[id] & (DONE | DEGENERATE))) begin
              fail($sformatf("%s: first INT_STATUS read with an event is %h, expected %h", case_name[id], data,
                             case_status[id] & (DONE | DEGENERATE)));
            end
          end
          if (data == expected) complete++;
        end
        if (complete == 0) fail($sformatf("%s: INT_STATUS never reached %h", case_name[id], expected));
      end
    join

    // placement
    report_end = clk_edge_at(last_done_edge + 2) - start;
    if (report_end < offset - 0.001 || report_end > offset + window + 0.001) begin
      fail($sformatf("bench: clk edge T+2 %0.3f ns after P0, meant for %0.3f", report_end, offset));
    end

    // timing
    wait_irq_rise(rises, case_name[id], set_edge);
    if (set_edge != 0) begin
      if (mask == DONE) check_report_delay(DELAY_DONE, set_edge, "DONE");
      else if (mask == DEGENERATE) check_report_delay(DELAY_DEGENERATE, set_edge, "DEGENERATE");
      else begin
        edges = reset_delay(set_edge);
        record_delay(DELAY_RESET_BEHIND, edges);
        if (edges < EVENT_EDGES || edges > EVENT_EDGES_LATE) begin
          fail($sformatf("CORE_RESET behind a DONE set at apb_clk edge %0d after R4, expected %0d to %0d",
                         edges, EVENT_EDGES, EVENT_EDGES_LATE));
        end
      end
    end

    reg_expect(ADDR_INT_STATUS, expected);
    reports_since_apb_reset++;
    reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // REPORTS read back to back against the DONE edge taken from irq
  task automatic reports_trial(int id, int delay);
    logic [31:0] data;
    logic [31:0] count [$];
    realtime     setup [$];
    int          rises;
    int unsigned set_edge;
    realtime     set_time;
    hold_last_word(id, DONE);
    rises = irq_rises;
    @(negedge apb_clk);
    fork
      begin
        core_idle(delay);
        rpt_stall_at = -1;
      end
      for (int i = 0; i < 12; i++) begin
        reg_read(ADDR_REPORTS, data);
        count.push_back(data);
        setup.push_back(apb_setup_time);
      end
    join
    wait_irq_rise(rises, case_name[id], set_edge);
    if (set_edge != 0) begin
      check_report_delay(DELAY_DONE, set_edge, "DONE");
      set_time = apb_edge_time[set_edge % EDGE_HISTORY];
      foreach (count[i]) begin
        data = 32'(reports_since_apb_reset) + ((set_time < setup[i] - apb_period / 4.0) ? 32'd1 : 32'd0);
        if (count[i] !== data) begin
          fail($sformatf("REPORTS reads %0d in the access set up %0.1f ns after DONE was set, expected %0d",
                         count[i], setup[i] - set_time, data));
        end
      end
    end
    reports_since_apb_reset++;
    reg_expect(ADDR_INT_STATUS, case_status[id]);
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // DONE with DEGENERATE, and DONE ahead of the CORE_RESET of a reset that
  // follows the report, each at a range of apb_clk phases
  task automatic run_event_order();
    int  plain;
    int  degenerate;
    int  id;
    real offset;
    pick_event_cases(plain, degenerate);
    if (plain < 0 || degenerate < 0) return;
    clear_delays();
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);

    // degenerate reports over one apb_clk cycle, with reads on either edge
    // parity
    for (int k = 0; k < 32; k++) begin
      event_trial(degenerate, 0.625 * real'(k / 2), 0.625, k % 2, k[1] ? DEGENERATE : DONE, 0, 0);
    end

    // REPORTS counts at the DONE edge
    for (int k = 0; k < 8; k++) reports_trial(plain, 4 * k + 1);

    // rst_n falls one to five cycles after the last word, with reads on
    // either edge parity, since the two events can land a single apb_clk
    // cycle apart. The hazard is a reset whose end is taken by the same
    // apb_clk edge as the report's, which needs the report to end early in
    // the cycle, so T+2 is swept over the first 5 ns after the edge in
    // quarter nanoseconds and over the rest in whole ones.
    for (int fall = 1; fall <= 5; fall++) begin
      for (int k = 0; k < 50; k++) begin
        id = (k % 6 == 5) ? degenerate : plain;
        if (k < 40) offset = 0.25 * real'(k / 2);
        else offset = 5.0 + real'((k - 40) / 2);
        event_trial(id, offset, (k < 40) ? 0.25 : 1.0, k % 2, k[1] ? DONE : CORE_RESET, fall, (fall + k) % 8);
      end
    end

    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
    note($sformatf("apb_clk edges after clk edge T+2: DONE %s, DEGENERATE %s; after R4: CORE_RESET behind a DONE %s",
                   delay_text(DELAY_DONE), delay_text(DELAY_DEGENERATE), delay_text(DELAY_RESET_BEHIND)));
  endtask

  // The last word is held and released so that it is taken at edge E1, E2
  // or E3 after rst_n falls between E0 and E1. A word taken completes its
  // report, and a report not taken sets nothing.
  task automatic run_reset_report_edge();
    int          plain;
    int          degenerate;
    int          id;
    int          target;
    int          taken [4];
    bit          handshake;
    string       outcome;
    logic [31:0] data;
    logic [31:0] expected;
    pick_event_cases(plain, degenerate);
    if (plain < 0 || degenerate < 0) return;
    taken = '{default: 0};

    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      for (int eighth = 0; eighth < 8; eighth++) begin
        id = eighth[0] ? degenerate : plain;
        hold_last_word(id, ALL_EVENTS);
        target = done_target;
        core_idle(eighth);
        fork
          core_reset(8, eighth);
          begin
            @(posedge clk);
            repeat (edge_index - 1) @(posedge clk);
            rpt_stall_at = -1;
          end
        join
        handshake = reports_done >= target;
        if (handshake) begin
          if (last_done_edge != core_fall_edge + edge_index) begin
            fail($sformatf("bench: rpt_last taken at clk edge %0d, meant for E%0d", last_done_edge - core_fall_edge,
                           edge_index));
          end
          taken[edge_index]++;
        end
        outcome = handshake ? "taken" : "not taken";
        note($sformatf("%s: rpt_ready raised for E%0d, rst_n fell at eighth %0d, %s", case_name[id], edge_index,
                       eighth, outcome));

        expected = CORE_RESET | (handshake ? case_status[id] : 32'h0);
        data = 32'h0;
        for (int i = 0; i < 40 && !data[1]; i++) reg_read(ADDR_INT_STATUS, data);
        apb_idle(8);
        reg_read(ADDR_INT_STATUS, data);
        if (data !== expected) begin
          fail($sformatf("%s %s at E%0d: INT_STATUS %h, expected %h", case_name[id], outcome, edge_index, data, expected));
        end
        if (handshake) reports_since_apb_reset++;
        reg_read(ADDR_REPORTS, data);
        if (data[15:0] !== 16'(reports_since_apb_reset)) begin
          fail($sformatf("%s %s at E%0d: REPORTS %0d, expected %0d", case_name[id], outcome, edge_index, data[15:0],
                         reports_since_apb_reset));
          reports_since_apb_reset = int'(data[15:0]);
        end
        reg_write(ADDR_INT_STATUS, ALL_EVENTS);
        reg_write(ADDR_CTRL, 32'h0);
        est_restart_request = 1'b1;
        core_idle(2);
      end
    end

    // The sweep must reach the edges it is meant for.
    if (taken[1] != 8) fail($sformatf("rpt_last taken at E1 in %0d of 8 trials", taken[1]));
    if (taken[2] == 0) fail("rpt_last never taken at E2, where the internal reset asserts");
    note($sformatf("rpt_last taken at E1 %0d, E2 %0d, E3 %0d of 8", taken[1], taken[2], taken[3]));
    est_push(plain);
    run_report(plain);
  endtask

  // rst_n low 8 cycles, high across gap clk edges, low 8 cycles, then high
  task automatic close_resets(int gap, int eighth);
    core_reset(8, eighth);
    repeat (gap - 1) @(posedge clk);
    core_reset(8, eighth);
  endtask

  // Two core resets close together, at every apb_clk phase, set CORE_RESET
  // after the last has ended and leave nothing behind. A lone one sets it at
  // a fixed edge.
  task automatic run_reset_close();
    int          plain;
    int          degenerate;
    int          rises;
    int          edges;
    int          trial;
    int          twice;
    int          spacing;
    int          spacing_low;
    int          spacing_high;
    int          events;
    bit          seen;
    int unsigned set_edge;
    int unsigned clear_edge;
    int unsigned last_set;
    realtime     last_end;
    realtime     seen_setup;
    logic [31:0] data;
    pick_event_cases(plain, degenerate);
    if (plain < 0 || degenerate < 0) return;
    clear_delays();
    twice = 0;
    spacing = 0;
    spacing_low = 1000;
    spacing_high = 0;

    // two resets during a report; even trials read INT_STATUS, odd ones
    // clear it back to back and time every CORE_RESET from irq
    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    reg_write(ADDR_INT_ENABLE, CORE_RESET);
    trial = 0;
    for (int gap = 1; gap <= 6; gap++) begin
      for (int k = 0; k < 12; k++) begin
        est_push(plain);
        arm_report(plain);
        wait_words(4, 400);
        @(negedge apb_clk);
        core_idle(k + gap);
        close_resets(gap, (k + gap) % 8);
        last_end = core_rise_time;

        if (trial % 2 == 0) begin
          seen = 1'b0;
          seen_setup = 0.0;
          for (int i = 0; i < 12 && !seen; i++) begin
            reg_read(ADDR_INT_STATUS, data);
            if ((data & (DONE | DEGENERATE)) != 32'h0) fail($sformatf("INT_STATUS %h after two close core resets", data));
            seen = data[1];
            seen_setup = apb_setup_time;
          end
          if (!seen) fail($sformatf("CORE_RESET never set after two core resets %0d clk edges apart", gap));
          else if (seen_setup > last_end + 9.0 * apb_period) begin
            fail($sformatf("CORE_RESET first read %0.1f ns after the last core reset ended", seen_setup - last_end));
          end
        end
        else begin
          for (int i = 0; i < 8; i++) begin
            reg_write(ADDR_INT_STATUS, CORE_RESET);
            if (i == 0) clear_edge = apb_edge_at(apb_setup_time) + 1;
          end
          apb_idle(4);

          // A bit set at edge e shows in irq at e + 1. With a clear every
          // second edge, every setting from the first clear on is seen.
          events = 0;
          last_set = 0;
          for (int unsigned e = clear_edge; e < clear_edge + 16; e++) begin
            if (irq_after[(e + 1) % EDGE_HISTORY] && ((e - clear_edge) % 2 == 0 || !irq_after[e % EDGE_HISTORY])) begin
              if (events > 0) spacing = int'(e - last_set);
              events++;
              last_set = e;
            end
          end
          if (events == 0) fail($sformatf("no CORE_RESET after two core resets %0d clk edges apart had ended", gap));
          else begin
            if (events > 1) begin
              twice++;
              if (spacing < spacing_low) spacing_low = spacing;
              if (spacing > spacing_high) spacing_high = spacing;
            end
            edges = reset_delay(last_set);
            record_delay(DELAY_RESET_CLOSE, edges);
            if (edges < EVENT_EDGES || edges > EVENT_EDGES_LATE) begin
              fail($sformatf("CORE_RESET after close resets last set at apb_clk edge %0d after R4, expected %0d to %0d",
                             edges, EVENT_EDGES, EVENT_EDGES_LATE));
            end
          end
        end

        // nothing stale
        while ($realtime < last_end + 10.0 * apb_period) @(negedge apb_clk);
        reg_expect(ADDR_INT_STATUS, (trial % 2 == 0) ? CORE_RESET : 32'h0);
        reg_write(ADDR_INT_STATUS, ALL_EVENTS);
        apb_idle(20);
        reg_expect(ADDR_INT_STATUS, 32'h0);
        reg_expect(ADDR_REPORTS, 32'(reports_since_apb_reset), 32'hFFFF);
        reg_expect(ADDR_STATUS, 32'h0);
        reg_write(ADDR_CTRL, 32'h0);
        est_restart_request = 1'b1;
        core_idle(2);
        trial++;
      end
    end

    // a lone core reset at fifteen phases
    for (int k = 0; k < 15; k++) begin
      @(negedge apb_clk);
      core_idle(k);
      rises = irq_rises;
      core_reset(8, k % 8);
      wait_irq_rise(rises, "CORE_RESET", set_edge);
      if (set_edge != 0) begin
        edges = reset_delay(set_edge);
        record_delay(DELAY_RESET, edges);
        if (edges != EVENT_EDGES) begin
          fail($sformatf("CORE_RESET set at apb_clk edge %0d after R4, expected %0d", edges, EVENT_EDGES));
        end
      end
      reg_expect(ADDR_INT_STATUS, CORE_RESET);
      reg_write(ADDR_INT_STATUS, ALL_EVENTS);
    end

    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
    est_push(plain);
    run_report(plain);
    note($sformatf("apb_clk edges after R4: CORE_RESET alone %s, after close resets %s", delay_text(DELAY_RESET),
                   delay_text(DELAY_RESET_CLOSE)));
    note($sformatf("CORE_RESET set twice after the last reset ended in %0d of %0d timed trials, %0d to %0d edges apart",
                   twice, trial / 2, spacing_low, spacing_high));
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
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    apb_phase = 3.217 + real'(seed % 7) * 0.611;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    note($sformatf("test %s, seed %0d, clk %0.6f ns, LANES %0d", test_name, seed, clk_period, LANES));
    read_case_list();
    if (errors != 0) end_run();
    power_on();

    case (test_name)
      "event_order":       run_event_order();
      "reset_report_edge": run_reset_report_edge();
      "reset_close":       run_reset_close();
      default:             fail({"unknown test '", test_name, "'"});
    endcase

    core_idle(50);
    end_run();
  end

endmodule
