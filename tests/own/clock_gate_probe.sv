// Every clock gate stays shut while the core is idle
`timescale 1ns/1ps

module clock_gate_probe (
  input logic clk,
  input logic gated_clk
);

  import gate_probe_pkg::*;

  // The sequencer's own gate is always enabled.
  bit   always_open;
  bit   edge_seen;
  int   idle_edges;
  int   shut_spans;
  bit   was_idle;
  bit   idle_spans_seen;

  initial begin
    string name;
    name = $sformatf("%m");
    always_open = 1'b0;
    for (int i = 0; i + 11 <= name.len(); i++) begin
      if (name.substr(i, i + 10) == "u_gate_ctrl") always_open = 1'b1;
    end
    edge_seen = 1'b0;
    idle_edges = 0;
    shut_spans = 0;
    was_idle = 1'b0;
    idle_spans_seen = 1'b0;
    gates++;
  end

  initial forever begin
    @(posedge gated_clk);
    edge_seen = 1'b1;
  end

  // An idle span counts for a gate that passed no edge in the whole span.
  initial forever begin
    @(negedge clk);
    if (core_idle && !always_open) begin
      if (edge_seen) begin
        idle_edges++;
        if (idle_edges == 1) $error("%m passed a clock edge while the core was idle");
      end
    end
    if (was_idle && !core_idle && idle_edges == 0) shut_spans++;
    if (was_idle && !core_idle) idle_spans_seen = 1'b1;
    was_idle = core_idle;
    edge_seen = 1'b0;
  end

  final begin
    if (!always_open && shut_spans == 0 && idle_spans_seen) $error("%m was never shut through an idle span");
    $display("clock_gate_probe: %m %0d idle edges, %0d idle spans shut", idle_edges, shut_spans);
  end

endmodule

bind clock_gate clock_gate_probe u_clock_gate_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);

