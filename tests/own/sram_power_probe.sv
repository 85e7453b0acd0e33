// Counts one SRAM macro's pin activity over a bench run, split by its ce, bound into serpens_csi
`timescale 1ns/1ps

module sram_power_probe #(
  parameter string NAME = "",
  parameter int    ADDR = 8,
  parameter int    DATA = 128
) (
  input logic            clk,
  input logic            macro_clk,
  input logic            ce,
  input logic            we,
  input logic [ADDR-1:0] addr,
  input logic [DATA-1:0] wd,
  input logic [DATA-1:0] rd
);

  // Counts are indexed by the macro's ce: [1] for cycles with ce high, [0] for the rest.
  longint cycles;
  longint edges [2];
  longint ce_toggles [2];
  longint we_toggles [2];
  longint addr_toggles [2];
  longint wd_toggles [2];
  longint rd_toggles [2];
  longint rd_unknown [2];
  bit     edge_seen;
  bit     started;

  logic            ce_last;
  logic            we_last;
  logic [ADDR-1:0] addr_last;
  logic [DATA-1:0] wd_last;
  logic [DATA-1:0] rd_last;

  // A change between two known values is a toggle, as in a two-state run.
  // Inputs leave X only at reset. The macro model drives rd to X after an
  // edge with ce low, which a two-state simulator turns into a fixed pattern
  // that differs from the data in some of the bits, so changes of rd from or
  // to X are counted apart. Casting to two states turns unknown bits into 0.
  function automatic int known_toggles(logic [DATA-1:0] value, logic [DATA-1:0] previous);
    bit [DATA-1:0] differ;
    differ = value ^ previous;
    return $countones(differ);
  endfunction

  function automatic int unknown_changes(logic [DATA-1:0] value, logic [DATA-1:0] previous);
    bit [DATA-1:0] known_value;
    bit [DATA-1:0] known_previous;
    known_value = value ^ ~value;
    known_previous = previous ^ ~previous;
    return $countones(known_value ^ known_previous);
  endfunction

  initial begin
    cycles = 0;
    foreach (edges[c]) begin
      edges[c] = 0;
      ce_toggles[c] = 0;
      we_toggles[c] = 0;
      addr_toggles[c] = 0;
      wd_toggles[c] = 0;
      rd_toggles[c] = 0;
      rd_unknown[c] = 0;
    end
    edge_seen = 1'b0;
    started = 1'b0;
  end

  initial forever begin
    @(posedge macro_clk);
    edge_seen = 1'b1;
  end

  // Sampled at the falling edge of the free clock, when every pin has settled.
  // Input changes since the last sample came from the rising edge between, so
  // they belong to the cycle that the next rising edge closes, whose ce is the
  // one now on the pin. A macro edge and the rd changes it made belong to the
  // ce that was on the pin before that edge.
  initial forever begin
    bit now_ce;
    bit edge_ce;
    @(negedge clk);
    now_ce = ce === 1'b1;
    edge_ce = ce_last === 1'b1;
    if (started) begin
      cycles++;
      if (edge_seen) edges[edge_ce]++;
      ce_toggles[now_ce] += longint'(known_toggles(DATA'(ce), DATA'(ce_last)));
      we_toggles[now_ce] += longint'(known_toggles(DATA'(we), DATA'(we_last)));
      addr_toggles[now_ce] += longint'(known_toggles(DATA'(addr), DATA'(addr_last)));
      wd_toggles[now_ce] += longint'(known_toggles(wd, wd_last));
      rd_toggles[edge_ce] += longint'(known_toggles(rd, rd_last));
      rd_unknown[edge_ce] += longint'(unknown_changes(rd, rd_last));
    end
    started = 1'b1;
    edge_seen = 1'b0;
    ce_last = ce;
    we_last = we;
    addr_last = addr;
    wd_last = wd;
    rd_last = rd;
  end

  final begin
    $display("sram_power_probe: %s time_ns=%0.3f cycles=%0d edges=%0d,%0d ce=%0d,%0d we=%0d,%0d addr=%0d,%0d wd=%0d,%0d rd=%0d,%0d rd_unknown=%0d,%0d",
             NAME, $realtime, cycles, edges[1], edges[0], ce_toggles[1], ce_toggles[0],
             we_toggles[1], we_toggles[0], addr_toggles[1], addr_toggles[0],
             wd_toggles[1], wd_toggles[0], rd_toggles[1], rd_toggles[0],
             rd_unknown[1], rd_unknown[0]);
  end

endmodule

// estimate banks
// Every pin is taken at the macro itself, so that the counts hold whatever the wrapper does.
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[0].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est0 (
  .clk (clk), .macro_clk (u_ingress.banks[0].u_bank.u_macro.clk), .ce (u_ingress.banks[0].u_bank.u_macro.ce_in), .we (u_ingress.banks[0].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[0].u_bank.u_macro.addr_in), .wd (u_ingress.banks[0].u_bank.u_macro.wd_in), .rd (u_ingress.banks[0].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[1].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est1 (
  .clk (clk), .macro_clk (u_ingress.banks[1].u_bank.u_macro.clk), .ce (u_ingress.banks[1].u_bank.u_macro.ce_in), .we (u_ingress.banks[1].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[1].u_bank.u_macro.addr_in), .wd (u_ingress.banks[1].u_bank.u_macro.wd_in), .rd (u_ingress.banks[1].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[2].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est2 (
  .clk (clk), .macro_clk (u_ingress.banks[2].u_bank.u_macro.clk), .ce (u_ingress.banks[2].u_bank.u_macro.ce_in), .we (u_ingress.banks[2].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[2].u_bank.u_macro.addr_in), .wd (u_ingress.banks[2].u_bank.u_macro.wd_in), .rd (u_ingress.banks[2].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[3].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est3 (
  .clk (clk), .macro_clk (u_ingress.banks[3].u_bank.u_macro.clk), .ce (u_ingress.banks[3].u_bank.u_macro.ce_in), .we (u_ingress.banks[3].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[3].u_bank.u_macro.addr_in), .wd (u_ingress.banks[3].u_bank.u_macro.wd_in), .rd (u_ingress.banks[3].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[4].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est4 (
  .clk (clk), .macro_clk (u_ingress.banks[4].u_bank.u_macro.clk), .ce (u_ingress.banks[4].u_bank.u_macro.ce_in), .we (u_ingress.banks[4].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[4].u_bank.u_macro.addr_in), .wd (u_ingress.banks[4].u_bank.u_macro.wd_in), .rd (u_ingress.banks[4].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[5].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est5 (
  .clk (clk), .macro_clk (u_ingress.banks[5].u_bank.u_macro.clk), .ce (u_ingress.banks[5].u_bank.u_macro.ce_in), .we (u_ingress.banks[5].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[5].u_bank.u_macro.addr_in), .wd (u_ingress.banks[5].u_bank.u_macro.wd_in), .rd (u_ingress.banks[5].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[6].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est6 (
  .clk (clk), .macro_clk (u_ingress.banks[6].u_bank.u_macro.clk), .ce (u_ingress.banks[6].u_bank.u_macro.ce_in), .we (u_ingress.banks[6].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[6].u_bank.u_macro.addr_in), .wd (u_ingress.banks[6].u_bank.u_macro.wd_in), .rd (u_ingress.banks[6].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[7].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est7 (
  .clk (clk), .macro_clk (u_ingress.banks[7].u_bank.u_macro.clk), .ce (u_ingress.banks[7].u_bank.u_macro.ce_in), .we (u_ingress.banks[7].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[7].u_bank.u_macro.addr_in), .wd (u_ingress.banks[7].u_bank.u_macro.wd_in), .rd (u_ingress.banks[7].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[8].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est8 (
  .clk (clk), .macro_clk (u_ingress.banks[8].u_bank.u_macro.clk), .ce (u_ingress.banks[8].u_bank.u_macro.ce_in), .we (u_ingress.banks[8].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[8].u_bank.u_macro.addr_in), .wd (u_ingress.banks[8].u_bank.u_macro.wd_in), .rd (u_ingress.banks[8].u_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_ingress.banks[9].u_bank.u_macro"), .ADDR(8), .DATA(128)) u_power_probe_est9 (
  .clk (clk), .macro_clk (u_ingress.banks[9].u_bank.u_macro.clk), .ce (u_ingress.banks[9].u_bank.u_macro.ce_in), .we (u_ingress.banks[9].u_bank.u_macro.we_in),
  .addr (u_ingress.banks[9].u_bank.u_macro.addr_in), .wd (u_ingress.banks[9].u_bank.u_macro.wd_in), .rd (u_ingress.banks[9].u_bank.u_macro.rd_out));

// covariance and coefficient banks
bind serpens_csi sram_power_probe #(.NAME("gen_cov_bank[0].u_cov_bank.u_macro"), .ADDR(6), .DATA(256)) u_power_probe_cov0 (
  .clk (clk), .macro_clk (gen_cov_bank[0].u_cov_bank.u_macro.clk), .ce (gen_cov_bank[0].u_cov_bank.u_macro.ce_in), .we (gen_cov_bank[0].u_cov_bank.u_macro.we_in),
  .addr (gen_cov_bank[0].u_cov_bank.u_macro.addr_in), .wd (gen_cov_bank[0].u_cov_bank.u_macro.wd_in), .rd (gen_cov_bank[0].u_cov_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("gen_cov_bank[1].u_cov_bank.u_macro"), .ADDR(6), .DATA(256)) u_power_probe_cov1 (
  .clk (clk), .macro_clk (gen_cov_bank[1].u_cov_bank.u_macro.clk), .ce (gen_cov_bank[1].u_cov_bank.u_macro.ce_in), .we (gen_cov_bank[1].u_cov_bank.u_macro.we_in),
  .addr (gen_cov_bank[1].u_cov_bank.u_macro.addr_in), .wd (gen_cov_bank[1].u_cov_bank.u_macro.wd_in), .rd (gen_cov_bank[1].u_cov_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("gen_cov_bank[2].u_cov_bank.u_macro"), .ADDR(6), .DATA(256)) u_power_probe_cov2 (
  .clk (clk), .macro_clk (gen_cov_bank[2].u_cov_bank.u_macro.clk), .ce (gen_cov_bank[2].u_cov_bank.u_macro.ce_in), .we (gen_cov_bank[2].u_cov_bank.u_macro.we_in),
  .addr (gen_cov_bank[2].u_cov_bank.u_macro.addr_in), .wd (gen_cov_bank[2].u_cov_bank.u_macro.wd_in), .rd (gen_cov_bank[2].u_cov_bank.u_macro.rd_out));
bind serpens_csi sram_power_probe #(.NAME("u_coef_bank.u_macro"), .ADDR(6), .DATA(256)) u_power_probe_coef (
  .clk (clk), .macro_clk (u_coef_bank.u_macro.clk), .ce (u_coef_bank.u_macro.ce_in), .we (u_coef_bank.u_macro.we_in),
  .addr (u_coef_bank.u_macro.addr_in), .wd (u_coef_bank.u_macro.wd_in), .rd (u_coef_bank.u_macro.rd_out));
