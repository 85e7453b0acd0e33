// Estimate bank 7 against its mutated copy, macro clock edges and pins compared every cycle
// The mutant differs from est_ingress only in the gate of bank 7's macro, and
// nothing in est_ingress reads the macro clock, so the mutated bank is driven
// here from the pin registers of the original. The macros are stand-ins that
// count their clock edges. A macro with the same edges and pins as the
// original reads the same data, so the outputs of est_ingress follow.
module ingress_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_timed,
  input  logic         clock_enable,
  input  logic         ingest_start,
  input  logic [5:0]   cfg_ports,
  input  logic [4:0]   cfg_subbands,
  input  logic         energy_done,
  input  logic         est_valid,
  input  logic [127:0] est_data,
  input  logic         est_rd_en,
  input  logic [11:0]  est_rd_addr
);

  // unit clock, gated as in serpens_csi
  logic unit_clk;

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  est_ingress gold (
    .clk          (unit_clk),
    .core_clk     (clk),
    .clock_enable (clock_enable),
    .test_enable  (1'b0),
    .rst          (rst),
    .rst_timed    (rst_timed),
    .ingest_start (ingest_start),
    .cfg_ports    (cfg_ports),
    .cfg_subbands (cfg_subbands),
    .energy_done  (energy_done),
    .ingest_done  (),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_ready    (),
    .word_valid   (),
    .word_data    (),
    .word_port    (),
    .word_last    (),
    .est_rd_en    (est_rd_en),
    .est_rd_addr  (est_rd_addr),
    .est_rd_valid (),
    .est_rd_data  ()
  );

  logic [127:0] mutant_rd;

  sram_256x128_mutant mutant (
    .clk          (clk),
    .reg_clk      (unit_clk),
    .rst          (rst),
    .clock_enable (clock_enable),
    .test_enable  (1'b0),
    .ce           (gold.bank_ce[7]),
    .we           (gold.bank_we),
    .addr         (gold.bank_addr),
    .wd           (gold.word_data),
    .rd           (mutant_rd)
  );

  // macro of bank 7 in each copy
  logic pins_equal;
  logic edges_equal;
  logic held_equal;

  assign pins_equal = gold.banks[7].u_bank.u_macro.addr_in == mutant.u_macro.addr_in
                      && gold.banks[7].u_bank.u_macro.we_in == mutant.u_macro.we_in
                      && gold.banks[7].u_bank.u_macro.wd_in == mutant.u_macro.wd_in
                      && gold.banks[7].u_bank.u_macro.ce_in == mutant.u_macro.ce_in;
  assign edges_equal = gold.banks[7].u_bank.u_macro.edges == mutant.u_macro.edges;
  assign held_equal = gold.banks[7].u_bank.held_we == mutant.held_we
                      && gold.banks[7].u_bank.held_addr == mutant.held_addr;

  // reset in the first cycle, with the unit gate open in reset as csi_ctrl
  // drives it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
      assume (edges_equal && held_equal);
    end
    if (rst) begin
      assume (clock_enable);
    end
  end

`ifndef FREE_GATE
  // The unit gate is shut only while no bank is enabled. This is the
  // invariant of gate_shut_top.
  always_comb begin
    if (!clock_enable) begin
      assume (gold.bank_ce == '0);
    end
  end
`endif

  // macro pins and clock edges
  always_comb begin
    if (!first) begin
      outputs_equal: assert (pins_equal && edges_equal);
    end
  end

`ifndef NO_HELPERS
  always_comb begin
    if (!first) begin
      helper_held: assert (held_equal);
    end
  end
`endif

  logic unused_read;

  assign unused_read = ^mutant_rd;

endmodule
