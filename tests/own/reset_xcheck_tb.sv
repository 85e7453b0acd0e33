// Power-on reset in four states: no control output is unknown once its domain's reset has acted
module reset_xcheck_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam realtime CLK_PERIOD = 678.168;
  localparam realtime APB_PERIOD = 10000.0;

  // Both resets low together for this many apb_clk periods, the power-on minimum.
  localparam int POWER_ON_CYCLES = 8;

  // The internal reset rises on the second or third edge after the fall, and the
  // registers take it on the next one, so the outputs are watched from the fourth.
  localparam int EFFECT_EDGES = 4;

  localparam int REPORT_LIMIT = 20;
  localparam int PREADY_LIMIT = 20;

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
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings, times in whole ps
  // Delays here are counted out in steps of 1 ps, which keeps every delay a constant.
  int cycles = 200;
  int core_low = POWER_ON_CYCLES * int'(APB_PERIOD);
  int apb_low = POWER_ON_CYCLES * int'(APB_PERIOD);
  int clk_phase;
  int apb_phase;

  initial begin
    int value;
    if ($value$plusargs("cycles=%d", value)) begin
      cycles = value;
    end
    if ($value$plusargs("core_low_cycles=%d", value)) begin
      core_low = int'(value * CLK_PERIOD);
    end
    if ($value$plusargs("apb_low_cycles=%d", value)) begin
      apb_low = value * int'(APB_PERIOD);
    end
    clk_phase = $urandom_range(678, 1);
    apb_phase = $urandom_range(9999, 1);
  end

  // clocks, unrelated phases
  initial begin
    clk = 1'b0;
    #1;
    repeat (clk_phase) #1;
    forever begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1;
    repeat (apb_phase) #1;
    forever begin
      #(APB_PERIOD / 2) apb_clk = ~apb_clk;
    end
  end

  // idle traffic on the functional inputs
  initial begin
    est_valid = 1'b0;
    est_data = '0;
    rpt_ready = 1'b0;
    scan_in = '0;
    forever begin
      @(negedge clk);
      est_valid = 1'($urandom);
      est_data = {$urandom, $urandom, $urandom, $urandom};
      rpt_ready = 1'($urandom);
      scan_in = 16'($urandom);
    end
  end

  // output watch
  logic core_watch = 1'b0;
  logic apb_watch = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   unknown_data = 0;

  task automatic flag(input string name, input logic [31:0] value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("%0.2f ps: %s unknown (%h)", $realtime, name, value);
    end
  endtask

  task automatic sample();
    samples++;
    if (core_watch) begin
      if ($isunknown(est_ready)) flag("est_ready", 32'(est_ready));
      if ($isunknown(rpt_valid)) flag("rpt_valid", 32'(rpt_valid));
      if ($isunknown(rpt_last)) flag("rpt_last", 32'(rpt_last));
      if ($isunknown(rpt_data)) unknown_data++;
    end
    if (apb_watch) begin
      if ($isunknown(apb_pready)) flag("apb_pready", 32'(apb_pready));
      if ($isunknown(apb_pslverr)) flag("apb_pslverr", 32'(apb_pslverr));
      if ($isunknown(irq)) flag("irq", 32'(irq));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) flag("apb_prdata", apb_prdata);
    end
    if (core_watch && apb_watch && $isunknown(scan_out)) flag("scan_out", 32'(scan_out));
  endtask

  // Every output comes from a register or from the internal resets, so the values
  // just after each clock edge and each reset change are all the values there are.
  always @(posedge clk or negedge clk) begin
    #1;
    sample();
  end

  always @(posedge apb_clk or negedge apb_clk) begin
    #1;
    sample();
  end

  // APB read
  task automatic apb_read(input string name, input logic [11:0] address);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < PREADY_LIMIT) begin
      @(negedge apb_clk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      unknown++;
      $display("%0.2f ps: read of %s got no apb_pready in %0d cycles", $realtime, name, PREADY_LIMIT);
    end else begin
      $display("%0.2f ps: read %s = %h, pslverr %b, after %0d wait cycles", $realtime, name, apb_prdata,
               apb_pslverr, waited);
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // reset sequence
  initial begin
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    #2;
    repeat (2 + $urandom_range(2)) @(posedge apb_clk);
    repeat ($urandom_range(9000, 100)) #1;
    $display("clk phase %0d ps, apb_clk phase %0d ps, resets fall at %0.2f ps", clk_phase, apb_phase,
             $realtime);
    $display("rst_n low for %0d ps, apb_rst_n low for %0d ps", core_low, apb_low);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #1;
    sample();

    fork
      begin
        repeat (EFFECT_EDGES) @(posedge clk);
        #1;
        core_watch = 1'b1;
        sample();
      end
      begin
        repeat (EFFECT_EDGES) @(posedge apb_clk);
        #1;
        apb_watch = 1'b1;
        sample();
      end
      begin
        repeat (core_low) #1;
        rst_n = 1'b1;
        #1;
        sample();
      end
      begin
        repeat (apb_low) #1;
        apb_rst_n = 1'b1;
        #1;
        sample();
      end
    join

    repeat (2) @(posedge apb_clk);
    apb_read("STATUS", 12'h008);
    apb_read("INT_STATUS", 12'h00C);
    repeat (cycles) @(posedge apb_clk);

    $display("%0d samples, %0d unknown control outputs, %0d samples with unknown rpt_data (not checked)",
             samples, unknown, unknown_data);
    if (unknown != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
