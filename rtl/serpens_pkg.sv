// Serpens-CSI sizes
package serpens_pkg;

`ifndef SERPENS_LANES
`define SERPENS_LANES 4
`endif

  // complex MAC lanes, any value from 4 to 8
  localparam int LANES = `SERPENS_LANES;

  // rows a lane holds in a matrix-vector or column pass
  localparam int ROWS_PER_LANE = (8 + LANES - 1) / LANES;

  localparam int MAX_PORTS = 32;
  localparam int MAX_SUBBANDS = 19;
  localparam int POINTS = 4;
  localparam int ANTENNAS = 4;

  localparam int ACC_WIDTH = 40;
  localparam int PROD_WIDTH = 33;
  localparam int ENERGY_WIDTH = 40;
  localparam int EXP_WIDTH = 5;

endpackage
