// Estimate memory, one 256 x 128 macro behind its own clock gate
// The macro is clocked only in the cycles in which it is accessed. Address and
// write enable hold their last value while ce is low, so that the macro pins
// do not switch when another bank is accessed.
module sram_256x128 (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  // macro clock
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce & clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // held pins
  logic       held_we;
  logic [7:0] held_addr;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      held_we <= 1'b0;
      held_addr <= '0;
    end else if (ce) begin
      held_we <= we;
      held_addr <= addr;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out  (rd),
    .addr_in (ce ? addr : held_addr),
    .we_in   (ce ? we : held_we),
    .wd_in   (wd),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
