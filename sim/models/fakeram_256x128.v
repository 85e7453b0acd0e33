// Behavioural model of the fakeram_256x128 macro for simulation
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer row;

  // An unknown control on an enabled edge leaves the whole array unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
