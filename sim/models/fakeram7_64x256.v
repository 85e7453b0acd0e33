// Behavioural model of the fakeram7_64x256 macro for simulation
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:63];

  integer row;

  // An unknown control on an enabled edge leaves the whole array unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 64; row = row + 1) begin
          mem[row] <= {256{1'bx}};
        end
        rd_out <= {256{1'bx}};
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end
    else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
