// Each SRAM macro is clocked exactly in its access cycles, and its address and
// write enable hold while ce is low
`timescale 1ns/1ps

module macro_gate_probe (
  input logic clk,
  input logic reg_clk,
  input logic macro_clk,
  input logic       rst,
  input logic       ce,
  input logic       pin_we,
  input logic [7:0] pin_addr
);

  import gate_probe_pkg::*;

  // The unit clock of the pin registers marks the cycles in which the macro
  // could be accessed: an access is an edge of it with ce high, and the macro
  // must see an edge in exactly those cycles.
  bit   started;
  bit   macro_edge;
  bit   unit_edge;
  logic ce_before;
  int   accesses;
  int   edges;
  int   misses;
  logic       we_before;
  logic [7:0] addr_before;
  int         pin_changes;

  initial begin
    started = 1'b0;
    macro_edge = 1'b0;
    unit_edge = 1'b0;
    ce_before = 1'b0;
    accesses = 0;
    edges = 0;
    misses = 0;
    pin_changes = 0;
    we_before = 1'bx;
    addr_before = 'x;
    macros++;
  end

  initial forever begin
    @(posedge macro_clk);
    macro_edge = 1'b1;
  end

  initial forever begin
    @(posedge reg_clk);
    unit_edge = 1'b1;
  end

  // Cycles count once the reset has set ce.
  initial forever begin
    bit access;
    @(negedge clk);
    started = started || (rst === 1'b1 && ce_before !== 1'bx);
    access = unit_edge && ce_before === 1'b1;
    if (started && access) accesses++;
    if (started && macro_edge) edges++;
    if (started && macro_edge != access) begin
      misses++;
      if (misses <= 3) begin
        $error("%m: macro clock edge %0d, access %0d (ce %b before the edge)", macro_edge, access, ce_before);
      end
    end
    // A change of address or write enable is allowed only with ce high.
    if (started && ce === 1'b0 && (pin_we !== we_before || pin_addr !== addr_before)) begin
      pin_changes++;
      if (pin_changes <= 3) begin
        $error("%m: address or write enable changed with ce low (%b %h, was %b %h)", pin_we, pin_addr, we_before,
               addr_before);
      end
    end
    we_before = pin_we;
    addr_before = pin_addr;
    macro_edge = 1'b0;
    unit_edge = 1'b0;
    ce_before = ce;
  end

  final begin
    $display("macro_gate_probe: %m %0d accesses, %0d macro clock edges, %0d misses, %0d pin changes with ce low",
             accesses, edges, misses, pin_changes);
  end

endmodule

bind sram_256x128 macro_gate_probe u_macro_gate_probe (
  .clk       (clk),
  .reg_clk   (reg_clk),
  .macro_clk (macro_clk),
  .rst       (rst),
  .ce        (ce),
  .pin_we    (u_macro.we_in),
  .pin_addr  (8'(u_macro.addr_in))
);

bind sram_64x256 macro_gate_probe u_macro_gate_probe (
  .clk       (clk),
  .reg_clk   (reg_clk),
  .macro_clk (macro_clk),
  .rst       (rst),
  .ce        (ce),
  .pin_we    (u_macro.we_in),
  .pin_addr  (8'(u_macro.addr_in))
);
