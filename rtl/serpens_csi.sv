// Serpens-CSI top level.
// The phase units share the MAC lanes and the covariance and coefficient
// banks, and every unit drives zero on a shared input it does not own, so the
// shared inputs are plain ORs of the unit outputs here. Each unit runs on its
// own clock gate, opened by csi_ctrl for the phases that use it, and inside
// the units the wide register groups that load in few cycles sit behind
// further gates, opened by their load conditions.
module serpens_csi
  import serpens_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // estimate stream
  input  logic         est_valid,
  input  logic [127:0] est_data,
  output logic         est_ready,

  // report stream
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  input  logic         rpt_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // internal resets
  logic rst;
  logic rst_timed;
  logic apb_rst;
  logic apb_rst_timed;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_timed (rst_timed)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst),
    .rst_timed (apb_rst_timed)
  );

  // clock gates
  logic gate_ingress;
  logic gate_energy;
  logic gate_select;
  logic gate_cov;
  logic gate_eigen;
  logic gate_quant;
  logic gate_packer;
  logic gate_lanes;
  logic gate_cov_banks;
  logic gate_coef_bank;

  logic clk_ctrl;
  logic clk_ingress;
  logic clk_energy;
  logic clk_select;
  logic clk_cov;
  logic clk_eigen;
  logic clk_quant;
  logic clk_packer;
  logic clk_lanes;
  logic clk_cov_banks;
  logic clk_coef_bank;

  // csi_ctrl sits on an open gate so that its clock matches the gated units
  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_ctrl)
  );

  clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (gate_ingress),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (gate_energy),
    .test_enable (scan_en),
    .gated_clk   (clk_energy)
  );

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (gate_select),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  clock_gate u_gate_cov (
    .clk         (clk),
    .enable      (gate_cov),
    .test_enable (scan_en),
    .gated_clk   (clk_cov)
  );

  clock_gate u_gate_eigen (
    .clk         (clk),
    .enable      (gate_eigen),
    .test_enable (scan_en),
    .gated_clk   (clk_eigen)
  );

  clock_gate u_gate_quant (
    .clk         (clk),
    .enable      (gate_quant),
    .test_enable (scan_en),
    .gated_clk   (clk_quant)
  );

  clock_gate u_gate_packer (
    .clk         (clk),
    .enable      (gate_packer),
    .test_enable (scan_en),
    .gated_clk   (clk_packer)
  );

  clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (gate_lanes),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  clock_gate u_gate_cov_banks (
    .clk         (clk),
    .enable      (gate_cov_banks),
    .test_enable (scan_en),
    .gated_clk   (clk_cov_banks)
  );

  clock_gate u_gate_coef_bank (
    .clk         (clk),
    .enable      (gate_coef_bank),
    .test_enable (scan_en),
    .gated_clk   (clk_coef_bank)
  );

  // registers
  logic       enable;
  logic [5:0] reg_ports;
  logic [2:0] reg_step;
  logic [4:0] reg_subbands;
  logic [1:0] reg_rank;
  logic [4:0] reg_iter;
  logic       busy;
  logic       event_req;
  logic       event_done;
  logic       event_reset;
  logic       event_degenerate;
  logic       event_ack;

  apb_regs u_apb (
    .clk               (apb_clk),
    .rst               (apb_rst),
    .rst_timed         (apb_rst_timed),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .irq               (irq),
    .enable            (enable),
    .cfg_ports         (reg_ports),
    .cfg_step          (reg_step),
    .cfg_subbands      (reg_subbands),
    .cfg_rank          (reg_rank),
    .cfg_iter          (reg_iter),
    .busy              (busy),
    .event_req         (event_req),
    .event_done        (event_done),
    .event_reset       (event_reset),
    .event_degenerate  (event_degenerate),
    .event_ack         (event_ack)
  );

  // sequencer
  logic [5:0] cfg_ports;
  logic [2:0] cfg_step;
  logic [4:0] cfg_subbands;
  logic [1:0] cfg_rank;
  logic [4:0] cfg_iter;
  logic       ingest_start;
  logic       select_start;
  logic       cov_start;
  logic       eigen_start;
  logic       quant_start;
  logic       ingest_done;
  logic       select_done;
  logic       cov_done;
  logic       eigen_done;
  logic       report_done;
  logic       vec_valid;
  logic [4:0] vec_subband;
  logic       vec_layer;
  logic       vec_zero;
  logic [255:0] vec_data;

  csi_ctrl u_ctrl (
    .clk               (clk_ctrl),
    .sync_clk          (clk),
    .rst               (rst),
    .apb_rst           (apb_rst_timed),
    .enable            (enable),
    .reg_ports         (reg_ports),
    .reg_step          (reg_step),
    .reg_subbands      (reg_subbands),
    .reg_rank          (reg_rank),
    .reg_iter          (reg_iter),
    .busy              (busy),
    .event_req         (event_req),
    .event_done        (event_done),
    .event_reset       (event_reset),
    .event_degenerate  (event_degenerate),
    .event_ack         (event_ack),
    .cfg_ports         (cfg_ports),
    .cfg_step          (cfg_step),
    .cfg_subbands      (cfg_subbands),
    .cfg_rank          (cfg_rank),
    .cfg_iter          (cfg_iter),
    .ingest_start      (ingest_start),
    .select_start      (select_start),
    .cov_start         (cov_start),
    .eigen_start       (eigen_start),
    .quant_start       (quant_start),
    .ingest_done       (ingest_done),
    .select_done       (select_done),
    .cov_done          (cov_done),
    .eigen_done        (eigen_done),
    .report_done       (report_done),
    .vec_valid         (vec_valid),
    .vec_layer         (vec_layer),
    .vec_zero          (vec_zero),
    .gate_ingress      (gate_ingress),
    .gate_energy       (gate_energy),
    .gate_select       (gate_select),
    .gate_cov          (gate_cov),
    .gate_eigen        (gate_eigen),
    .gate_quant        (gate_quant),
    .gate_packer       (gate_packer),
    .gate_lanes        (gate_lanes),
    .gate_cov_banks    (gate_cov_banks),
    .gate_coef_bank    (gate_coef_bank)
  );

  // MAC lanes, inputs ORed over the units
  logic [LANES-1:0][31:0] energy_a_data;
  logic [LANES-1:0][31:0] energy_b_data;
  logic [LANES-1:0]       energy_b_own;
  logic [LANES-1:0]       energy_b_conj;
  logic [LANES-1:0]       energy_acc_sel;
  logic [LANES-1:0][1:0]  energy_acc_op;

  logic [LANES-1:0][31:0] cov_a_data;
  logic [LANES-1:0][31:0] cov_b_data;
  logic [LANES-1:0]       cov_b_own;
  logic [LANES-1:0]       cov_b_conj;
  logic [LANES-1:0]       cov_acc_sel;
  logic [LANES-1:0][1:0]  cov_acc_op;

  logic [LANES-1:0][31:0] eigen_a_data;
  logic [LANES-1:0][31:0] eigen_b_data;
  logic [LANES-1:0]       eigen_b_own;
  logic [LANES-1:0]       eigen_b_conj;
  logic [LANES-1:0]       eigen_acc_sel;
  logic [LANES-1:0][1:0]  eigen_acc_op;

  logic [LANES-1:0][65:0] lane_prod;
  logic [LANES-1:0][79:0] lane_acc_a;
  logic [LANES-1:0][79:0] lane_acc_b;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    mac_lane u_lane (
      .clk         (clk_lanes),
      .rst         (rst),
      .test_enable (scan_en),
      .a_data      (energy_a_data[l] | cov_a_data[l] | eigen_a_data[l]),
      .b_data      (energy_b_data[l] | cov_b_data[l] | eigen_b_data[l]),
      .b_own       (energy_b_own[l] | cov_b_own[l] | eigen_b_own[l]),
      .b_conj      (energy_b_conj[l] | cov_b_conj[l] | eigen_b_conj[l]),
      .acc_sel     (energy_acc_sel[l] | cov_acc_sel[l] | eigen_acc_sel[l]),
      .acc_op      (energy_acc_op[l] | cov_acc_op[l] | eigen_acc_op[l]),
      .prod        (lane_prod[l]),
      .acc_a       (lane_acc_a[l]),
      .acc_b       (lane_acc_b[l])
    );
  end

  // covariance banks, written by cov_engine and eigen_engine
  logic [2:0]        cov_bank_ce;
  logic [2:0]        cov_bank_we;
  logic [2:0][5:0]   cov_bank_addr;
  logic [2:0][255:0] cov_bank_wd;
  logic [2:0]        eigen_bank_ce;
  logic [2:0]        eigen_bank_we;
  logic [2:0][5:0]   eigen_bank_addr;
  logic [2:0][255:0] eigen_bank_wd;
  logic [2:0][255:0] cov_rd;

  for (genvar b = 0; b < 3; b++) begin : gen_cov_bank
    sram_64x256 u_cov_bank (
      .clk          (clk),
      .reg_clk      (clk_cov_banks),
      .rst          (rst),
      .clock_enable (gate_cov_banks),
      .test_enable  (scan_en),
      .ce           (cov_bank_ce[b] | eigen_bank_ce[b]),
      .we           (cov_bank_we[b] | eigen_bank_we[b]),
      .addr         (cov_bank_addr[b] | eigen_bank_addr[b]),
      .wd           (cov_bank_wd[b] | eigen_bank_wd[b]),
      .rd           (cov_rd[b])
    );
  end

  // coefficient bank, written by eigen_engine and read by quantizer
  logic         eigen_coef_ce;
  logic         eigen_coef_we;
  logic [5:0]   eigen_coef_addr;
  logic [255:0] eigen_coef_wd;
  logic         quant_coef_ce;
  logic [5:0]   quant_coef_addr;
  logic [255:0] coef_rd;

  sram_64x256 u_coef_bank (
    .clk          (clk),
    .reg_clk      (clk_coef_bank),
    .rst          (rst),
    .clock_enable (gate_coef_bank),
    .test_enable  (scan_en),
    .ce           (eigen_coef_ce | quant_coef_ce),
    .we           (eigen_coef_we),
    .addr         (eigen_coef_addr | quant_coef_addr),
    .wd           (eigen_coef_wd),
    .rd           (coef_rd)
  );

  // ingest
  logic         word_valid;
  logic [127:0] word_data;
  logic [4:0]   word_port;
  logic         word_last;
  logic         energy_done;
  logic         est_rd_en;
  logic [11:0]  est_rd_addr;
  logic         est_rd_valid;
  logic [127:0] est_rd_data;

  logic [MAX_PORTS-1:0][ENERGY_WIDTH-1:0] energy;

  est_ingress u_ingress (
    .clk          (clk_ingress),
    .core_clk     (clk),
    .clock_enable (gate_ingress),
    .test_enable  (scan_en),
    .rst          (rst),
    .rst_timed    (rst_timed),
    .ingest_start (ingest_start),
    .cfg_ports    (cfg_ports),
    .cfg_subbands (cfg_subbands),
    .energy_done  (energy_done),
    .ingest_done  (ingest_done),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_ready    (est_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_port    (word_port),
    .word_last    (word_last),
    .est_rd_en    (est_rd_en),
    .est_rd_addr  (est_rd_addr),
    .est_rd_valid (est_rd_valid),
    .est_rd_data  (est_rd_data)
  );

  energy_acc u_energy (
    .clk          (clk_energy),
    .rst          (rst),
    .ingest_start (ingest_start),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_port    (word_port),
    .word_last    (word_last),
    .lane_a_data  (energy_a_data),
    .lane_b_data  (energy_b_data),
    .lane_b_own   (energy_b_own),
    .lane_b_conj  (energy_b_conj),
    .lane_acc_sel (energy_acc_sel),
    .lane_acc_op  (energy_acc_op),
    .lane_prod    (lane_prod),
    .energy       (energy),
    .energy_done  (energy_done)
  );

  // selection
  logic [3:0]      sel_group;
  logic [7:0][4:0] sel_port;

  port_select u_select (
    .clk          (clk_select),
    .rst          (rst),
    .select_start (select_start),
    .cfg_ports    (cfg_ports),
    .cfg_step     (cfg_step),
    .energy       (energy),
    .sel_group    (sel_group),
    .sel_port     (sel_port),
    .select_done  (select_done)
  );

  // covariance
  logic [MAX_SUBBANDS-1:0][EXP_WIDTH-1:0] exponent;
  logic [EXP_WIDTH-1:0]                   exponent_min;
  logic [MAX_SUBBANDS-1:0][2:0]           start_row;

  cov_engine u_cov (
    .clk          (clk_cov),
    .rst          (rst),
    .test_enable  (scan_en),
    .cov_start    (cov_start),
    .cfg_subbands (cfg_subbands),
    .sel_port     (sel_port),
    .est_rd_en    (est_rd_en),
    .est_rd_addr  (est_rd_addr),
    .est_rd_valid (est_rd_valid),
    .est_rd_data  (est_rd_data),
    .lane_a_data  (cov_a_data),
    .lane_b_data  (cov_b_data),
    .lane_b_own   (cov_b_own),
    .lane_b_conj  (cov_b_conj),
    .lane_acc_sel (cov_acc_sel),
    .lane_acc_op  (cov_acc_op),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (cov_bank_ce),
    .cov_we       (cov_bank_we),
    .cov_addr     (cov_bank_addr),
    .cov_wd       (cov_bank_wd),
    .exponent     (exponent),
    .exponent_min (exponent_min),
    .start_row    (start_row),
    .cov_done     (cov_done)
  );

  // eigenvectors
  // The sequencer judges a report degenerate from the vector stream itself,
  // so the engine's own flag and its iteration strobe stay unread here.
  logic unused_degenerate;
  logic unused_vec_update;

  eigen_engine u_eigen (
    .clk          (clk_eigen),
    .rst          (rst),
    .test_enable  (scan_en),
    .eigen_start  (eigen_start),
    .eigen_done   (eigen_done),
    .cfg_subbands (cfg_subbands),
    .cfg_rank     (cfg_rank),
    .cfg_iter     (cfg_iter),
    .start_row    (start_row),
    .lane_a_data  (eigen_a_data),
    .lane_b_data  (eigen_b_data),
    .lane_b_own   (eigen_b_own),
    .lane_b_conj  (eigen_b_conj),
    .lane_acc_sel (eigen_acc_sel),
    .lane_acc_op  (eigen_acc_op),
    .lane_prod    (lane_prod),
    .lane_acc_a   (lane_acc_a),
    .lane_acc_b   (lane_acc_b),
    .cov_ce       (eigen_bank_ce),
    .cov_we       (eigen_bank_we),
    .cov_addr     (eigen_bank_addr),
    .cov_wd       (eigen_bank_wd),
    .cov_rd       (cov_rd),
    .coef_ce      (eigen_coef_ce),
    .coef_we      (eigen_coef_we),
    .coef_addr    (eigen_coef_addr),
    .coef_wd      (eigen_coef_wd),
    .vec_valid    (vec_valid),
    .vec_subband  (vec_subband),
    .vec_layer    (vec_layer),
    .vec_zero     (vec_zero),
    .vec_data     (vec_data),
    .degenerate   (unused_degenerate),
    .vec_update   (unused_vec_update)
  );

  // quantization and report words
  logic                  header_valid;
  logic [1:0][2:0]       strongest;
  logic [1:0][7:0][2:0]  wideband;
  logic                  word_ready;
  logic                  subband_valid;
  logic [1:0][7:0][2:0]  word_phase;
  logic [1:0][7:0]       word_amplitude;

  quantizer u_quant (
    .clk            (clk_quant),
    .rst            (rst),
    .test_enable    (scan_en),
    .cfg_rank       (cfg_rank),
    .cfg_subbands   (cfg_subbands),
    .exponent       (exponent),
    .exponent_min   (exponent_min),
    .eigen_start    (eigen_start),
    .vec_valid      (vec_valid),
    .vec_subband    (vec_subband),
    .vec_layer      (vec_layer),
    .vec_zero       (vec_zero),
    .vec_data       (vec_data),
    .quant_start    (quant_start),
    .coef_ce        (quant_coef_ce),
    .coef_addr      (quant_coef_addr),
    .coef_rd        (coef_rd),
    .header_valid   (header_valid),
    .strongest      (strongest),
    .wideband       (wideband),
    .word_valid     (subband_valid),
    .word_ready     (word_ready),
    .word_phase     (word_phase),
    .word_amplitude (word_amplitude)
  );

  report_packer u_packer (
    .clk            (clk_packer),
    .rst            (rst),
    .rst_timed      (rst_timed),
    .sel_group      (sel_group),
    .cfg_rank       (cfg_rank),
    .cfg_subbands   (cfg_subbands),
    .header_valid   (header_valid),
    .strongest      (strongest),
    .wideband       (wideband),
    .word_valid     (subband_valid),
    .word_ready     (word_ready),
    .word_phase     (word_phase),
    .word_amplitude (word_amplitude),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .report_done    (report_done)
  );

  // scan inputs are taken by the stitched chains only
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;

endmodule
