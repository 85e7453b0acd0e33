// Every clock gate stays shut while the core is idle, and every gate but those
// in front of the SRAMs is open through a core reset
`timescale 1ns/1ps

module clock_gate_probe (
  input logic clk,
  input logic gated_clk
);

  import gate_probe_pkg::*;

  // The sequencer's own gate is always enabled, and a macro gate is not forced
  // open by the reset.
  bit   always_open;
  bit   macro_gate;
  int   reset_run;
  int   reset_edges;
  int   reset_misses;
  bit   edge_seen;
  int   idle_edges;
  int   shut_spans;
  bit   was_idle;
  bit   idle_spans_seen;

  initial begin
    string name;
    name = $sformatf("%m");
    always_open = 1'b0;
    macro_gate = 1'b0;
    reset_run = 0;
    reset_edges = 0;
    reset_misses = 0;
    for (int i = 0; i + 11 <= name.len(); i++) begin
      if (name.substr(i, i + 10) == "u_gate_ctrl") always_open = 1'b1;
    end
    for (int i = 0; i + 13 <= name.len(); i++) begin
      if (name.substr(i, i + 12) == "u_clock_gate.") macro_gate = 1'b1;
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
    // Three cycles into a reset, so that a probe that sees the reset a cycle
    // late or early does not count the edge before it.
    reset_run = core_reset ? reset_run + 1 : 0;
    if (reset_run >= 3 && !macro_gate) begin
      if (edge_seen) reset_edges++;
      else begin
        reset_misses++;
        if (reset_misses == 1) $error("%m passed no clock edge in a core reset");
      end
    end
    if (was_idle && !core_idle && idle_edges == 0) shut_spans++;
    if (was_idle && !core_idle) idle_spans_seen = 1'b1;
    was_idle = core_idle;
    edge_seen = 1'b0;
  end

  final begin
    if (!always_open && shut_spans == 0 && idle_spans_seen) $error("%m was never shut through an idle span");
    if (!macro_gate && reset_edges == 0) $error("%m was never seen open in a core reset");
    $display("clock_gate_probe: %m %0d idle edges, %0d idle spans shut, %0d reset edges, %0d reset misses",
             idle_edges, shut_spans, reset_edges, reset_misses);
  end

endmodule

bind clock_gate clock_gate_probe u_clock_gate_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);

