// Scan shift through every chain: each scan_out repeats its scan_in one chain length later
module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int CHAIN_BITS = $clog2(CHAINS);
  localparam int PERIOD = 10000;

  // Bits compared beyond a full chain length, so every chain is seen to pass a
  // whole pattern and a little more.
  localparam int EXTRA_CYCLES = 64;

  localparam int REPORT_LIMIT = 5;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         est_valid = 1'b0;
  logic [127:0] est_data = '0;
  logic         est_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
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

  // unused outputs
  logic unused_outputs;
  assign unused_outputs = ^{est_ready, rpt_valid, rpt_data, rpt_last, apb_prdata, apb_pready, apb_pslverr, irq};

  // chain table
  int flops [CHAINS];
  int inversions [CHAINS];
  int cycles;

  // A chain missing from the plusargs keeps length 0 and is reported broken.
  task automatic read_chains();
    int value;
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops[chain] = 0;
      inversions[chain] = 0;
      if ($value$plusargs($sformatf("chain%0d_flops=%%d", chain), value)) begin
        flops[chain] = value;
      end
      if ($value$plusargs($sformatf("chain%0d_inversions=%%d", chain), value)) begin
        inversions[chain] = value;
      end
      if (flops[chain] > longest) begin
        longest = flops[chain];
      end
    end
    cycles = 2 * longest + EXTRA_CYCLES;
    if ($value$plusargs("cycles=%d", value)) begin
      cycles = value;
    end
  endtask

  // shift
  // Both clocks rise together at mid-cycle. scan_in changes and scan_out is sampled
  // while the clocks are low, so a bit fed before edge n comes out before edge n + flops.
  logic [CHAINS-1:0] fed [$];
  logic [CHAINS-1:0] seen [$];

  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen.push_back(scan_out);
      scan_in = 16'($urandom);
      fed.push_back(scan_in);
      #(PERIOD / 2);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      apb_clk = 1'b0;
    end
  endtask

  // compare
  function automatic int count_errors(input logic [CHAIN_BITS-1:0] chain, input int delay, input logic flip, output int unknown);
    int errors;
    errors = 0;
    unknown = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if ($isunknown(seen[cycle][chain])) begin
        unknown++;
      end
      else if (seen[cycle][chain] !== (fed[cycle - delay][chain] ^ flip)) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic string polarity(input logic flip);
    if (flip) begin
      return "inverted";
    end
    return "same polarity";
  endfunction

  function automatic logic fits(input logic [CHAIN_BITS-1:0] chain, input int delay, input logic flip);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (fed[cycle - delay][chain] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A broken chain is searched for the delay and polarity it does show, which
  // tells a short or long chain from a cut one.
  function automatic string diagnose(input logic [CHAIN_BITS-1:0] chain);
    for (int delay = 0; delay <= cycles - EXTRA_CYCLES; delay++) begin
      if (fits(chain, delay, 1'b0)) begin
        return $sformatf("shows %0d flops, %s", delay, polarity(1'b0));
      end
      if (fits(chain, delay, 1'b1)) begin
        return $sformatf("shows %0d flops, %s", delay, polarity(1'b1));
      end
    end
    return "matches no delay";
  endfunction

  function automatic void first_errors(input int chain);
    int shown;
    logic expected;
    shown = 0;
    for (int cycle = flops[chain]; cycle < cycles && shown < REPORT_LIMIT; cycle++) begin
      expected = fed[cycle - flops[chain]][chain] ^ (inversions[chain] % 2 == 1);
      if (seen[cycle][chain] !== expected) begin
        $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[cycle][chain], expected);
        shown++;
      end
    end
  endfunction

  initial begin
    int broken;
    int errors;
    int unknown;
    int compared;
    logic flip;

    read_chains();
    $display("shifting %0d cycles of %0d ps on clk and apb_clk", cycles, PERIOD);
    shift();

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flip = inversions[chain] % 2 == 1;
      compared = cycles - flops[chain];
      if (flops[chain] <= 0) begin
        $display("chain %2d: no length given, broken", chain);
        broken++;
        continue;
      end
      if (compared < flops[chain] + EXTRA_CYCLES) begin
        $display("chain %2d: %0d flops, only %0d bits compared, broken", chain, flops[chain], compared);
        broken++;
        continue;
      end
      errors = count_errors(CHAIN_BITS'(chain), flops[chain], flip, unknown);
      if (errors == 0 && unknown == 0) begin
        $display("chain %2d: %4d flops, %s, %0d bits out, ok", chain, flops[chain], polarity(flip), compared);
      end
      else begin
        $display("chain %2d: %4d flops, %s, %0d bits out, %0d wrong, %0d unknown, broken (%s)", chain,
                 flops[chain], polarity(flip), compared, errors, unknown,
                 diagnose(CHAIN_BITS'(chain)));
        first_errors(chain);
        broken++;
      end
    end

    $display("%0d chains, %0d cycles, %0d broken", CHAINS, cycles, broken);
    if (broken > 0) begin
      $error("%0d scan chains broken", broken);
    end
    $finish;
  end

endmodule
