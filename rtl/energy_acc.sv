// Port energies of the ingest phase.
// Each accepted word goes to lanes 0 to 3, one antenna a lane, multiplied by
// its own conjugate, and the four real parts of the products are added into
// the energy of the word's port, in pairs first. The read-modify-write of the
// energy takes three cycles from read to write-back, which is safe because a
// port recurs no sooner than every 8 cycles.
module energy_acc
  import serpens_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   ingest_start,

  // accepted words
  input  logic                                   word_valid,
  input  logic [127:0]                           word_data,
  input  logic [4:0]                             word_port,
  input  logic                                   word_last,

  // lanes
  output logic [LANES-1:0][31:0]                 lane_a_data,
  output logic [LANES-1:0][31:0]                 lane_b_data,
  output logic [LANES-1:0]                       lane_b_own,
  output logic [LANES-1:0]                       lane_b_conj,
  output logic [LANES-1:0]                       lane_acc_sel,
  output logic [LANES-1:0][1:0]                  lane_acc_op,
  input  logic [LANES-1:0][65:0]                 lane_prod,

  // energies
  output logic [MAX_PORTS-1:0][ENERGY_WIDTH-1:0] energy,
  output logic                                   energy_done
);

  // lane operands
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_a_data <= '0;
      lane_b_own <= '0;
      lane_b_conj <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (l < ANTENNAS) begin
          lane_a_data[l] <= word_valid ? word_data[32*l +: 32] : 32'd0;
          lane_b_own[l] <= word_valid;
          lane_b_conj[l] <= word_valid;
        end else begin
          lane_a_data[l] <= 32'd0;
          lane_b_own[l] <= 1'b0;
          lane_b_conj[l] <= 1'b0;
        end
      end
    end
  end

  assign lane_b_data = '0;
  assign lane_acc_sel = '0;
  assign lane_acc_op = '0;

  // word tags through the lanes
  // Index i holds the tag of the word whose operands the lanes took i cycles
  // ago, so index 2 lines up with the product.
  logic [2:0]      tag_valid;
  logic [2:0][4:0] tag_port;
  logic [2:0]      tag_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_port <= '0;
      tag_last <= '0;
    end else if (ingest_start) begin
      tag_valid <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], word_valid};
      tag_port <= {tag_port[1:0], word_port};
      tag_last <= {tag_last[1:0], word_valid & word_last};
    end
  end

  // pair sums
  // The products are nonnegative, so their 33-bit real parts add unsigned.
  logic [1:0][PROD_WIDTH:0] pair_sum;
  logic                     pair_valid;
  logic [4:0]               pair_port;
  logic                     pair_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_sum <= '0;
      pair_valid <= 1'b0;
      pair_port <= '0;
      pair_last <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pair_sum[h] <= (PROD_WIDTH+1)'(lane_prod[2*h][PROD_WIDTH-1:0]) + (PROD_WIDTH+1)'(lane_prod[2*h + 1][PROD_WIDTH-1:0]);
      end
      pair_valid <= tag_valid[2] & ~ingest_start;
      pair_port <= tag_port[2];
      pair_last <= tag_last[2] & ~ingest_start;
    end
  end

  // word sum and energy read
  logic [PROD_WIDTH+1:0]   product_sum;
  logic [ENERGY_WIDTH-1:0] energy_read;
  logic                    sum_valid;
  logic [4:0]              sum_port;
  logic                    sum_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_sum <= '0;
      energy_read <= '0;
      sum_valid <= 1'b0;
      sum_port <= '0;
      sum_last <= 1'b0;
    end else begin
      product_sum <= (PROD_WIDTH+2)'(pair_sum[0]) + (PROD_WIDTH+2)'(pair_sum[1]);
      energy_read <= energy[pair_port];
      sum_valid <= pair_valid & ~ingest_start;
      sum_port <= pair_port;
      sum_last <= pair_last & ~ingest_start;
    end
  end

  // addition
  logic [ENERGY_WIDTH-1:0] energy_new;
  logic                    new_valid;
  logic [4:0]              new_port;
  logic                    new_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_new <= '0;
      new_valid <= 1'b0;
      new_port <= '0;
      new_last <= 1'b0;
    end else begin
      energy_new <= energy_read + ENERGY_WIDTH'(product_sum);
      new_valid <= sum_valid & ~ingest_start;
      new_port <= sum_port;
      new_last <= sum_last & ~ingest_start;
    end
  end

  // write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      energy <= '0;
      energy_done <= 1'b0;
    end else if (ingest_start) begin
      energy <= '0;
      energy_done <= 1'b0;
    end else begin
      if (new_valid) begin
        energy[new_port] <= energy_new;
      end
      energy_done <= new_last;
    end
  end

  // The imaginary parts are zero for a product with the own conjugate, and
  // lanes above 3 are not used in this phase.
  logic unused_products;

  always_comb begin
    unused_products = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      unused_products = unused_products ^ (^lane_prod[l][2*PROD_WIDTH-1:PROD_WIDTH]);
      if (l >= ANTENNAS) begin
        unused_products = unused_products ^ (^lane_prod[l][PROD_WIDTH-1:0]);
      end
    end
  end

endmodule
