// Port group selection.
// One group enters a cycle: its eight energies are picked, summed in two
// register stages and compared with the best so far. Group 0 is taken as it
// comes and a later group only with a strictly larger sum, so ties go to the
// lower m. The ports of the group are kept in registers and stepped by d for
// the next group, wrapping at P/2, and the scan ends once m*d reaches P/2.
module port_select
  import serpens_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   select_start,
  input  logic [5:0]                             cfg_ports,
  input  logic [2:0]                             cfg_step,
  input  logic [MAX_PORTS-1:0][ENERGY_WIDTH-1:0] energy,
  output logic [3:0]                             sel_group,
  output logic [7:0][4:0]                        sel_port,
  output logic                                   select_done
);

  // group scan
  logic            scanning;
  logic [4:0]      half;
  logic [2:0]      step;
  logic [3:0]      group;
  logic [5:0]      offset;
  logic [5:0]      offset_next;
  logic            scan_last;
  logic [7:0][4:0] row_port;
  logic [3:0][4:0] low_next;

  assign offset_next = offset + {3'b000, step};
  assign scan_last = (offset_next >= {1'b0, half});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [5:0] index;
      index = {1'b0, row_port[i]} + {3'b000, step};
      if (index >= {1'b0, half}) begin
        index = index - {1'b0, half};
      end
      low_next[i] = index[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      half <= '0;
      step <= '0;
      group <= '0;
      offset <= '0;
      row_port <= '0;
    end else if (select_start) begin
      scanning <= 1'b1;
      half <= 5'(cfg_ports >> 1);
      step <= cfg_step;
      group <= '0;
      offset <= '0;
      for (int i = 0; i < 4; i++) begin
        row_port[i] <= 5'(i);
        row_port[i + 4] <= 5'(cfg_ports >> 1) + 5'(i);
      end
    end else if (scanning) begin
      if (scan_last) begin
        scanning <= 1'b0;
      end
      group <= group + 4'd1;
      offset <= offset_next;
      for (int i = 0; i < 4; i++) begin
        row_port[i] <= low_next[i];
        row_port[i + 4] <= low_next[i] + half;
      end
    end
  end

  // energy pick
  logic [7:0][ENERGY_WIDTH-1:0] picked;
  logic                         picked_valid;
  logic                         picked_last;
  logic [3:0]                   picked_group;
  logic [7:0][4:0]              picked_ports;

  always_ff @(posedge clk) begin
    if (rst) begin
      picked <= '0;
      picked_valid <= 1'b0;
      picked_last <= 1'b0;
      picked_group <= '0;
      picked_ports <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        picked[r] <= energy[row_port[r]];
      end
      picked_valid <= scanning & ~select_start;
      picked_last <= scanning & ~select_start & scan_last;
      picked_group <= group;
      picked_ports <= row_port;
    end
  end

  // sums
  logic [1:0][ENERGY_WIDTH+1:0] quad_sum;
  logic                         quad_valid;
  logic                         quad_last;
  logic [3:0]                   quad_group;
  logic [7:0][4:0]              quad_ports;
  logic [ENERGY_WIDTH+2:0]      group_sum;
  logic                         sum_valid;
  logic                         sum_last;
  logic [3:0]                   sum_group;
  logic [7:0][4:0]              sum_ports;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_sum <= '0;
      quad_valid <= 1'b0;
      quad_last <= 1'b0;
      quad_group <= '0;
      quad_ports <= '0;
      group_sum <= '0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      sum_group <= '0;
      sum_ports <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        quad_sum[h] <= (ENERGY_WIDTH+2)'(picked[4*h]) + (ENERGY_WIDTH+2)'(picked[4*h + 1]) + (ENERGY_WIDTH+2)'(picked[4*h + 2]) + (ENERGY_WIDTH+2)'(picked[4*h + 3]);
      end
      quad_valid <= picked_valid;
      quad_last <= picked_last;
      quad_group <= picked_group;
      quad_ports <= picked_ports;
      group_sum <= (ENERGY_WIDTH+3)'(quad_sum[0]) + (ENERGY_WIDTH+3)'(quad_sum[1]);
      sum_valid <= quad_valid;
      sum_last <= quad_last;
      sum_group <= quad_group;
      sum_ports <= quad_ports;
    end
  end

  // best group
  logic [ENERGY_WIDTH+2:0] best_sum;
  logic [3:0]              best_group;
  logic [7:0][4:0]         best_ports;
  logic                    finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_sum <= '0;
      best_group <= '0;
      best_ports <= '0;
      finish <= 1'b0;
    end else if (select_start) begin
      best_sum <= '0;
      best_group <= '0;
      best_ports <= '0;
      finish <= 1'b0;
    end else begin
      if (sum_valid && (sum_group == 4'd0 || group_sum > best_sum)) begin
        best_sum <= group_sum;
        best_group <= sum_group;
        best_ports <= sum_ports;
      end
      finish <= sum_valid & sum_last;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_group <= '0;
      sel_port <= '0;
      select_done <= 1'b0;
    end else begin
      if (finish) begin
        sel_group <= best_group;
        sel_port <= best_ports;
      end
      select_done <= finish;
    end
  end

endmodule
