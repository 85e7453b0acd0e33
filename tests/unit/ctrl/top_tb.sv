// Top-level testbench running the report cases over APB and the two streams, times in ps
module top_tb;

  localparam int CORE_HALF = 370;
  localparam int APB_HALF = 5000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CFG = 12'h004;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] REPORTS = 12'h018;

  localparam int MAX_IN = 2432;
  localparam int MAX_OUT = 20;

  logic clk;
  logic apb_clk;

  initial begin
    clk = 1'b0;
    forever #(CORE_HALF) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  logic         rst_n;
  logic         apb_rst_n;
  logic         est_valid;
  logic [127:0] est_data;
  logic         est_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  serpens_csi u_dut (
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
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .irq         (irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  int failures;

  task automatic fail(input string message);
    failures++;
    $error("%0t ps: %s", $time, message);
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    @(posedge apb_clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    do begin
      @(negedge apb_clk);
    end while (pready !== 1'b1);
    rdata = prdata;
    err = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused_rdata;
    logic        err;
    apb_access(1'b1, addr, data, unused_rdata, err);
    if (err !== 1'b0) begin
      fail($sformatf("write %h to %h refused", data, addr));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (err !== 1'b0) begin
      fail($sformatf("read of %h refused", addr));
    end
  endtask

  // case data
  logic [31:0]  case_cfg [2];
  logic [127:0] case_in [MAX_IN];
  logic [63:0]  case_out [MAX_OUT];
  logic [63:0]  got [MAX_OUT];
  int           words_in;
  int           words_out;
  int           got_count;
  int           stall_percent;
  int           gap_percent;

  // estimate stream, with optional gaps
  int sent;
  bit abort;

  initial begin
    est_valid = 1'b0;
    est_data = 128'd0;
  end

  logic est_ready_seen;

  always @(negedge clk) begin
    est_ready_seen <= est_ready;
  end

  task automatic send_estimates();
    int waited;
    sent = 0;
    waited = 0;
    while (sent < words_in && waited < 100000 && !abort) begin
      waited++;
      @(posedge clk);
      #1;
      if (est_valid === 1'b1 && est_ready_seen === 1'b1) begin
        sent++;
      end
      if (sent < words_in && ($urandom % 100) >= gap_percent) begin
        est_valid = 1'b1;
        est_data = case_in[sent];
      end else begin
        est_valid = 1'b0;
      end
    end
    est_valid = 1'b0;
    if (sent < words_in && !abort) begin
      fail($sformatf("%0d of %0d estimate words taken", sent, words_in));
    end
  endtask

  // report stream, with optional back-pressure
  initial begin
    rpt_ready = 1'b0;
  end

  initial forever begin
    @(posedge clk);
    #1;
    rpt_ready = ($urandom % 100) >= stall_percent;
  end

  // cycle count from the first word taken to rpt_last taken
  longint cycle;
  longint first_word;
  longint last_word;
  bit     counting;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (est_valid === 1'b1 && est_ready === 1'b1 && !counting) begin
      counting <= 1'b1;
      first_word <= cycle;
    end
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (got_count < MAX_OUT) begin
        got[got_count] <= rpt_data;
      end
      got_count <= got_count + 1;
      if (rpt_last === 1'b1) begin
        last_word <= cycle;
        counting <= 1'b0;
      end
      if ((rpt_last === 1'b1) != (got_count + 1 == words_out)) begin
        fail("rpt_last on the wrong word");
      end
    end
  end

  // one case
  logic [31:0] expected_cfg;

  task automatic run_case(input string name);
    logic [31:0] status;
    time         limit;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in, 0, words_in - 1);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out, 0, words_out - 1);
    got_count = 0;
    counting = 1'b0;
    if (case_cfg[0] !== expected_cfg) begin
      fail($sformatf("%s: CFG %h in the case file, %h in cases.txt", name, case_cfg[0], expected_cfg));
    end
    write_reg(INT_STATUS, 32'd7);
    write_reg(CFG, case_cfg[0]);
    write_reg(CTRL, 32'd1);
    send_estimates();
    limit = $time + 64'd100_000_000;
    forever begin
      read_reg(INT_STATUS, status);
      if (status[0] === 1'b1 || $time > limit) begin
        break;
      end
    end
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq low after DONE", name));
    end
    write_reg(CTRL, 32'd0);
    read_reg(INT_STATUS, status);
    if (status !== case_cfg[1]) begin
      fail($sformatf("%s: INT_STATUS %h, expected %h", name, status, case_cfg[1]));
    end
    if (got_count != words_out) begin
      fail($sformatf("%s: %0d report words, expected %0d", name, got_count, words_out));
    end
    for (int i = 0; i < words_out && i < got_count; i++) begin
      if (got[i] !== case_out[i]) begin
        fail($sformatf("%s: word %0d is %h, expected %h", name, i, got[i], case_out[i]));
      end
    end
    $display("%s %0d cycles%s", name, last_word - first_word + 1,
             (stall_percent == 0 && gap_percent == 0) ? "" : " (with stalls)");
  endtask

  int dropped_done;

  // a report dropped by a core reset of the minimum length at a random point
  task automatic drop_case(input string name);
    logic [31:0] status;
    int          delay;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in, 0, words_in - 1);
    delay = 10 + int'($urandom % (words_in * 5));
    got_count = 0;
    counting = 1'b0;
    write_reg(INT_STATUS, 32'd7);
    write_reg(CFG, case_cfg[0]);
    write_reg(CTRL, 32'd1);
    abort = 1'b0;
    fork
      send_estimates();
      begin
        repeat (delay) @(posedge clk);
        #123;
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        abort = 1'b1;
      end
    join
    abort = 1'b0;
    do begin
      read_reg(INT_STATUS, status);
    end while (status[1] !== 1'b1);
    write_reg(CTRL, 32'd0);
    write_reg(INT_STATUS, 32'd7);
    if (status[31:3] !== 29'd0) begin
      fail($sformatf("%s: INT_STATUS %h after the drop", name, status));
    end
    $display("%s dropped after %0d cycles, DONE %b", name, delay, status[0]);
    if (status[0] === 1'b1) begin
      dropped_done++;
    end
  endtask

  initial begin
    int    file;
    int    fields;
    string line;
    string name;
    string only;
    logic [5:0] ports;
    logic [2:0] step;
    logic [4:0] subbands;
    logic [1:0] rank;
    logic [4:0] iterations;
    int    reports;
    logic [31:0] count;
    bit          drop;

    failures = 0;
    cycle = 0;
    counting = 1'b0;
    got_count = 0;
    reports = 0;
    stall_percent = 0;
    gap_percent = 0;
    if (!$value$plusargs("case=%s", only)) begin
      only = "";
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    drop = $test$plusargs("drop");
    dropped_done = 0;
    abort = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    write_reg(12'h010, 32'd1);

    file = $fopen("tests/cases/cases.txt", "r");
    if (file == 0) begin
      fail("tests/cases/cases.txt not found");
    end else begin
      while ($fgets(line, file) != 0) begin
        if (line.len() == 0 || line[0] == "#") begin
          continue;
        end
        fields = $sscanf(line, "%s %d %d %d %d %d %d %d", name, ports, step, subbands, rank,
                         iterations, words_in, words_out);
        if (fields != 8) begin
          fail($sformatf("unparsed line in cases.txt: %s", line));
          continue;
        end
        if (only != "" && only != name) begin
          continue;
        end
        expected_cfg = {1'b0, iterations, rank, 3'd0, subbands, 5'd0, step, 2'd0, ports};
        if (drop) begin
          drop_case(name);
          reports += dropped_done;
          dropped_done = 0;
        end
        run_case(name);
        reports++;
      end
      $fclose(file);
    end
    read_reg(REPORTS, count);
    if (count != 32'(reports)) begin
      fail($sformatf("REPORTS %0d, expected %0d", count, reports));
    end
    if (scan_out !== 16'd0) begin
      fail("scan_out not tied low");
    end
    if (reports == 0) begin
      fail("no case ran");
    end
    if (failures == 0) begin
      $display("PASS: %0d reports", reports);
    end else begin
      $display("FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
