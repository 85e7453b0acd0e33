// Checks on the core's copy of CFG, bound into serpens_csi
`timescale 1ns/1ps

module cfg_copy_probe (
  input logic        clk,
  input logic        rst,
  input logic        apb_clk,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic        pready,
  input logic        pslverr,
  input logic [20:0] apb_cfg,
  input logic [20:0] core_cfg,
  input logic        copy
);

  // CFG fields as {ITER, RANK, SUBBANDS, STEP, PORTS}
  localparam logic [11:0] ADDR_CFG = 12'h004;
  localparam logic [20:0] RESET_FIELDS = {5'd8, 2'd2, 5'd19, 3'd1, 6'd32};

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [20:0] fields_of(logic [31:0] word);
    return {word[30:26], word[25:24], word[20:16], word[10:8], word[5:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic bit fields_legal(logic [20:0] fields);
    if ($isunknown(fields)) return 1'b0;
    return fields[5:0] inside {6'd8, 6'd12, 6'd16, 6'd24, 6'd32} && fields[8:6] inside {[3'd1:3'd4]}
           && fields[13:9] inside {[5'd1:5'd19]} && fields[15:14] inside {2'd1, 2'd2}
           && fields[20:16] inside {[5'd4:5'd16]};
  endfunction

  logic [20:0] written [$];
  int          writes;
  int          copies;
  realtime     period;
  realtime     last_edge;
  realtime     cfg_change;
  realtime     copy_time;
  realtime     closest_before;
  realtime     closest_after;
  bit          apb_known;
  bit          core_known;
  logic [20:0] core_last;
  logic        rst_last;

  function automatic bit fields_written(logic [20:0] fields);
    foreach (written[i]) begin
      if (written[i] === fields) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    written = {RESET_FIELDS};
    writes = 0;
    copies = 0;
    period = 0.0;
    last_edge = 0.0;
    cfg_change = 0.0;
    copy_time = 0.0;
    closest_before = 1.0e6;
    closest_after = 1.0e6;
    apb_known = 1'b0;
    core_known = 1'b0;
  end

  // CFG writes taken over APB
  initial forever begin
    @(posedge apb_clk);
    if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && pwrite === 1'b1 && paddr === ADDR_CFG
        && pslverr === 1'b0) begin
      written.push_back(fields_of(pwdata));
      writes++;
    end
  end

  // The copy samples the APB flops without a synchronizer, so CFG must hold
  // still for a core cycle on either side of the copy edge.
  initial forever begin
    @(apb_cfg);
    cfg_change = $realtime;
    if (!apb_known) apb_known = !$isunknown(apb_cfg);
    else begin
      if (!fields_legal(apb_cfg)) $error("CFG holds illegal fields %h", apb_cfg);
      else if (!fields_written(apb_cfg)) $error("CFG holds fields %h that were never written", apb_cfg);
      if (copies > 0) begin
        if ($realtime - copy_time < closest_after) closest_after = $realtime - copy_time;
        if ($realtime - copy_time < period) $error("CFG changed %0.3f ns after a copy", $realtime - copy_time);
      end
    end
  end

  initial forever begin
    @(posedge clk);
    if (last_edge > 0.0) period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // Sampled half a cycle after each edge, so that copy and core_cfg show
  // what that edge did. The copy flops take the reset value at the edge after
  // rst is seen high.
  initial forever begin
    @(negedge clk);
    if (core_known) begin
      if (!fields_legal(core_cfg)) $error("core copy %h is illegal", core_cfg);
      else if (!fields_written(core_cfg)) $error("core copy %h was never written", core_cfg);
      if (copy === 1'b1) begin
        copies++;
        copy_time = last_edge;
        if (last_edge - cfg_change < closest_before) closest_before = last_edge - cfg_change;
        if (last_edge - cfg_change < period) $error("CFG changed %0.3f ns before a copy", last_edge - cfg_change);
        if (core_cfg !== apb_cfg) $error("core copy %h differs from CFG %h", core_cfg, apb_cfg);
      end
      else if (core_cfg !== core_last && !(rst_last === 1'b1 && core_cfg === RESET_FIELDS)) begin
        $error("core copy changed from %h to %h outside a copy and a core reset", core_last, core_cfg);
      end
    end
    else if (rst === 1'b1 && core_cfg === RESET_FIELDS) core_known = 1'b1;
    core_last = core_cfg;
    rst_last = rst;
  end

  final begin
    $display("cfg_copy_probe: %0d copies, %0d CFG writes taken, closest CFG change %0.3f ns before and %0.3f ns after a copy",
             copies, writes, closest_before, closest_after);
  end

endmodule

bind serpens_csi cfg_copy_probe u_cfg_copy_probe (
  .clk      (clk),
  .rst      (rst),
  .apb_clk  (apb_clk),
  .psel     (apb_psel),
  .penable  (apb_penable),
  .pwrite   (apb_pwrite),
  .paddr    (apb_paddr),
  .pwdata   (apb_pwdata),
  .pready   (apb_pready),
  .pslverr  (apb_pslverr),
  .apb_cfg  ({reg_iter, reg_rank, reg_subbands, reg_step, reg_ports}),
  .core_cfg ({cfg_iter, cfg_rank, cfg_subbands, cfg_step, cfg_ports}),
  .copy     (ingest_start)
);
