// Estimate ingress and the ten estimate banks.
// During ingest we take one word a cycle while est_ready is high, hold it in
// the port register, and write it in the next cycle to bank w[11:8], row w[7:0]
// of its estimate address w = (s*4+k)*32+p, while the same register feeds
// energy_acc. After ingest the banks serve the covariance reads. A read
// requested in cycle t (est_rd_en, est_rd_addr) returns est_rd_data with
// est_rd_valid in cycle t+3, because the request is registered onto the macro
// pins and the macro output is registered behind the bank multiplexer in the
// cycle it appears.
module est_ingress (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         rst_timed,

  // sequencing
  input  logic         ingest_start,
  input  logic [5:0]   cfg_ports,
  input  logic [4:0]   cfg_subbands,
  input  logic         energy_done,
  output logic         ingest_done,

  // estimate stream
  input  logic         est_valid,
  input  logic [127:0] est_data,
  output logic         est_ready,

  // accepted words, to energy_acc
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [4:0]   word_port,
  output logic         word_last,

  // covariance reads
  input  logic         est_rd_en,
  input  logic [11:0]  est_rd_addr,
  output logic         est_rd_valid,
  output logic [127:0] est_rd_data
);

  localparam int BANKS = 10;

  // word counters
  logic       ready;
  logic [4:0] port_count;
  logic [6:0] point_count;
  logic [4:0] last_port;
  logic [6:0] last_point;
  logic       accept;
  logic       final_word;

  assign accept = est_valid & ready;
  assign final_word = (port_count == last_port) & (point_count == last_point);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      port_count <= '0;
      point_count <= '0;
      last_port <= '0;
      last_point <= '0;
    end else if (ingest_start) begin
      ready <= 1'b1;
      port_count <= '0;
      point_count <= '0;
      last_port <= 5'(cfg_ports - 6'd1);
      last_point <= {5'(cfg_subbands - 5'd1), 2'b11};
    end else if (accept) begin
      if (final_word) begin
        ready <= 1'b0;
      end
      if (port_count == last_port) begin
        port_count <= '0;
        point_count <= point_count + 7'd1;
      end else begin
        port_count <= port_count + 5'd1;
      end
    end
  end

  assign est_ready = ready & ~rst_timed;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_port <= '0;
      word_last <= 1'b0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        word_data <= est_data;
        word_port <= port_count;
        word_last <= final_word;
      end
    end
  end

  // macro pins
  // Writes and reads share the pin registers because a report is read only
  // after it has been taken in whole.
  logic [11:0]      write_address;
  logic [BANKS-1:0] bank_ce;
  logic             bank_we;
  logic [7:0]       bank_addr;
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] read_select_late;

  assign write_address = {point_count, port_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
      bank_addr <= '0;
      read_select <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ce[b] <= accept ? (write_address[11:8] == 4'(b)) : (est_rd_en & (est_rd_addr[11:8] == 4'(b)));
        read_select[b] <= ~accept & est_rd_en & (est_rd_addr[11:8] == 4'(b));
      end
      bank_we <= accept;
      if (accept) begin
        bank_addr <= write_address[7:0];
      end else if (est_rd_en) begin
        bank_addr <= est_rd_addr[7:0];
      end
    end
  end

  // banks
  logic [BANKS-1:0][127:0] bank_rd;

  for (genvar b = 0; b < BANKS; b++) begin : banks
    sram_256x128 u_bank (
      .clk          (core_clk),
      .reg_clk      (clk),
      .rst          (rst),
      .clock_enable (clock_enable),
      .test_enable  (test_enable),
      .ce           (bank_ce[b]),
      .we           (bank_we),
      .addr         (bank_addr),
      .wd           (word_data),
      .rd           (bank_rd[b])
    );
  end

  // read capture
  // The multiplexer is an AND-OR on the delayed one-hot select, so a bank
  // whose output is unknown after an idle cycle never reaches the register.
  logic [127:0] read_merge;

  always_comb begin
    read_merge = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_merge = read_merge | (bank_rd[b] & {128{read_select_late[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select_late <= '0;
      est_rd_valid <= 1'b0;
    end else begin
      read_select_late <= read_select;
      est_rd_valid <= |read_select_late;
    end
  end

  logic est_rd_data_clk;

  clock_gate u_gate_est_rd_data (
    .clk         (clk),
    .enable      ((|read_select_late) | rst),
    .test_enable (test_enable),
    .gated_clk   (est_rd_data_clk)
  );

  always_ff @(posedge est_rd_data_clk) begin
    if (rst) begin
      est_rd_data <= '0;
    end else begin
      est_rd_data <= read_merge;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_done <= 1'b0;
    end else begin
      ingest_done <= energy_done;
    end
  end

endmodule
