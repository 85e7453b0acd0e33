// Formal stand-ins for the SRAM macros: each counts its clock edges and reads zero

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [1:0] edges;

  always_ff @(posedge clk) begin
    edges <= edges + 2'd1;
  end

  assign rd_out = '0;

  logic unused_pins;

  assign unused_pins = ^{addr_in, we_in, wd_in, ce_in};

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [1:0] edges;

  always_ff @(posedge clk) begin
    edges <= edges + 2'd1;
  end

  assign rd_out = '0;

  logic unused_pins;

  assign unused_pins = ^{addr_in, we_in, wd_in, ce_in};

endmodule
