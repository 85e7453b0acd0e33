// Reset synchronizer, assertion and release both timed to clk
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_timed
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n};
  end

  // Scan test drives the domain reset straight from the pin
  assign rst = scan_mode ? ~rst_n : stage[1];

  // Handshake gating and the crossing to the other domain take the
  // synchronizer alone, so no path runs from the reset pin to a port or a
  // foreign flop whatever the timer makes of the bypass.
  assign rst_timed = stage[1];

endmodule
