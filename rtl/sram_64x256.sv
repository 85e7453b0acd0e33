// Covariance or coefficient memory, one 64 x 256 macro
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  fakeram7_64x256 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
