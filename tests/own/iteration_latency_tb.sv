// Longest power iteration of a full report, against the loop bound
`timescale 1ns/1ps

module iteration_latency_tb;

  import serpens_pkg::LANES;

  localparam int WORDS = 2432;
  localparam int SUBBANDS = 19;

  logic         clk;
  logic         rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         est_valid;
  logic [127:0] est_data;
  logic         est_ready;
  logic         rpt_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  rpt_data;
  logic [31:0]  apb_prdata;
  logic         irq;
  logic [15:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         rpt_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         apb_pready;
  logic         apb_pslverr;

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
    .rpt_ready   (1'b1),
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

  logic [127:0] words [WORDS];
  logic [31:0]  cfg_lines [2];
  int           bound;
  int           cycle;
  int           last_update;
  int           longest;
  int           intervals;
  int           expected_intervals;
  bit           report_done;

  initial begin
    clk = 1'b0;
    forever #0.370 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.217;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // iteration intervals, restarted at every layer's end
  initial begin
    cycle = 0;
    last_update = -1;
    longest = 0;
    intervals = 0;
    report_done = 1'b0;
    forever begin
      @(posedge clk);
      cycle++;
      if (dut.u_eigen.vec_update === 1'b1) begin
        if (last_update >= 0) begin
          intervals++;
          if (cycle - last_update > longest) longest = cycle - last_update;
        end
        last_update = cycle;
      end
      if (dut.u_eigen.vec_valid === 1'b1) last_update = -1;
      if (rpt_valid === 1'b1 && rpt_last === 1'b1) report_done = 1'b1;
    end
  end

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge apb_clk);
    if (apb_pslverr !== 1'b0) $error("write of %h to %h refused", data, addr);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("bound=%d", bound)) bound = (LANES == 8) ? 14 : 22;
    $readmemh("tests/cases/full_a.in.hex", words);
    $readmemh("tests/cases/full_a.cfg.hex", cfg_lines);
    expected_intervals = SUBBANDS * (cfg_lines[1][2] ? 1 : 2) * (int'(cfg_lines[0][30:26]) - 1);

    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    est_valid = 1'b0;
    est_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    repeat (10) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);

    // one report at one word a cycle
    apb_write(12'h004, cfg_lines[0]);
    apb_write(12'h000, 32'h1);
    for (int i = 0; i < WORDS; i++) begin
      @(negedge clk);
      est_valid = 1'b1;
      est_data = words[i];
      @(posedge clk);
      while (est_ready !== 1'b1) begin
        @(negedge clk);
        @(posedge clk);
      end
    end
    @(negedge clk);
    est_valid = 1'b0;

    for (int i = 0; i < 40000 && !report_done; i++) @(posedge clk);
    if (!report_done) $error("report never finished");
    $display("longest iteration %0d cycles over %0d intervals, bound %0d at LANES %0d",
             longest, intervals, bound, LANES);
    if (intervals < expected_intervals) $error("only %0d iteration intervals seen, expected %0d", intervals, expected_intervals);
    if (longest > bound) $error("iteration takes %0d cycles, above the bound of %0d", longest, bound);
    else if (report_done && intervals >= expected_intervals) $display("PASS");
    $finish;
  end

endmodule
