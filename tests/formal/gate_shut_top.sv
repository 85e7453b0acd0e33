// No estimate bank is enabled while the ingress unit gate is shut
// The .sby script cuts the APB side, the core reset, sel_port and the done
// pulses of selection, eigen and report into free inputs.
module gate_shut_top
  import serpens_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         est_valid,
  input  logic [127:0] est_data,
  input  logic         rpt_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [15:0]  scan_in
);

  serpens_csi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_ready   (),
    .rpt_valid   (),
    .rpt_data    (),
    .rpt_last    (),
    .rpt_ready   (rpt_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (dut.rst);
    end else begin
      gate_shut_idle: assert (dut.gate_ingress || dut.u_ingress.bank_ce == '0);
    end
  end

`ifndef NO_HELPERS
  if (LANES == 8) begin : wide
    $error("the covariance schedule below is written for fewer than 8 lanes");
  end

`define CTRL dut.u_ctrl
`define COV dut.u_cov
`define INGRESS dut.u_ingress

  localparam logic [2:0] STATE_INGEST = 3'd1;
  localparam logic [2:0] STATE_COVARIANCE = 3'd3;

  // Ingest. The word that ends the report passes one flag from the ready
  // register through the energy pipeline to ingest_done, and that flag
  // exists only in the ingest phase.
  logic [9:0] ingest_flags;

  assign ingest_flags = {`INGRESS.ready, `INGRESS.word_valid & `INGRESS.word_last, dut.u_energy.tag_last,
                         dut.u_energy.pair_last, dut.u_energy.sum_last, dut.u_energy.new_last,
                         dut.u_energy.energy_done, `INGRESS.ingest_done};

  // Covariance, ages counted on the unit clock: cycles since the reads of
  // read_subband started and since the last pass of issue_subband ended, both
  // held at 63, and whether the engine has finished since its last start.
  logic [5:0] read_age;
  logic [5:0] end_age;
  logic       cov_idle;
  logic       last_pass_end;

  assign last_pass_end = `COV.issue_active && `COV.pass_end && `COV.pass == 4'd8 && !`COV.fill_complete;

  always_ff @(posedge dut.clk_cov) begin
    if (dut.rst) begin
      read_age <= 6'd63;
    end else if (dut.cov_start || `COV.read_ahead) begin
      read_age <= '0;
    end else if (read_age != 6'd63) begin
      read_age <= read_age + 6'd1;
    end
    if (dut.rst || dut.cov_start) begin
      end_age <= 6'd63;
    end else if (last_pass_end) begin
      end_age <= '0;
    end else if (end_age != 6'd63) begin
      end_age <= end_age + 6'd1;
    end
    if (dut.rst || dut.cov_done) begin
      cov_idle <= 1'b1;
    end else if (dut.cov_start) begin
      cov_idle <= 1'b0;
    end
  end

  logic       none_issued;
  logic       issue_done;
  logic [4:0] position;
  logic       overlap;
  logic       ended;
  logic [5:0] age;
  logic [3:0] ended_pass;
  logic [2:0] ended_column;
  logic       ended_diagonal;
  logic [3:0] expect_pass_end;
  logic [3:0] expect_capture_a;
  logic       reading;

  assign none_issued = !`COV.issue_active && `COV.pass == 4'd0;
  assign issue_done = !`COV.issue_active && `COV.pass == 4'd9;
  assign position = {`COV.slot, `COV.half};
  assign overlap = `COV.issue_active && `COV.pass == 4'd8 && position >= 5'd27
                   && `COV.issue_subband != `COV.last_subband;
  assign ended = (`COV.issue_active && `COV.pass != 4'd0) || issue_done;
  assign age = `COV.issue_active ? {1'b0, position} : end_age;
  assign ended_pass = `COV.issue_active ? `COV.pass - 4'd1 : 4'd8;
  assign ended_column = 3'(ended_pass - 4'd1);
  assign ended_diagonal = (ended_pass == 4'd0);
  assign expect_pass_end = (ended && age <= 6'd3) ? 4'(4'd1 << age) : 4'd0;
  assign expect_capture_a = ((ended && age <= 6'd2) ? 4'(4'd2 << age) : 4'd0)
                            | {3'b000, `COV.issue_active && position == 5'd31};
  // A window is open with linger at zero exactly in its own phase.
  logic [4:0] window_ok;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      window_ok[p] = ((`CTRL.window[p] && `CTRL.linger[p] == 4'd0) == (`CTRL.state == 3'(p + 1)))
                     && (`CTRL.window[p] || `CTRL.linger[p] == 4'd0) && `CTRL.linger[p] <= 4'd8;
    end
  end

  assign reading = `COV.read_active || `COV.est_rd_en || `INGRESS.read_select != '0
                   || `INGRESS.read_select_late != '0 || `INGRESS.est_rd_valid || `COV.fill_complete
                   || `COV.fill_count != '0;

  always_comb begin
    if (!first) begin
      // phases, their windows and the unit gates
      helper_state: assert (`CTRL.state <= 3'd5);
      helper_gates: assert (`CTRL.gate_ingress_reg == (`CTRL.window[0] || `CTRL.window[2])
                            && `CTRL.gate_cov_reg == `CTRL.window[2]
                            && `CTRL.gate_energy_reg == (`CTRL.window[0] || `CTRL.window[1]));
      helper_window: assert (window_ok == '1);
      helper_starts: assert ((!dut.ingest_start || `CTRL.state == STATE_INGEST)
                             && (!dut.cov_start || (`CTRL.state == STATE_COVARIANCE && cov_idle)));

      // the bank enables
      helper_bank_ce: assert (`INGRESS.bank_ce == '0 || `CTRL.gate_ingress_reg);

      // ingest flags
      helper_ingest_one: assert ((ingest_flags & (ingest_flags - 10'd1)) == '0);
      helper_ingest_phase: assert (ingest_flags == '0 || `CTRL.state == STATE_INGEST);

      // covariance idle outside its phase
      helper_cov_phase: assert (cov_idle || `CTRL.state == STATE_COVARIANCE);
      helper_cov_idle: assert (!cov_idle || (none_issued && read_age == 6'd63 && `COV.fill_count == '0)
                               || (issue_done && `COV.issue_subband == `COV.last_subband && end_age >= 6'd18));

      // covariance schedule behind the issue, by age of the last pass end
      helper_pass: assert (`COV.issue_active ? `COV.pass <= 4'd8 : (`COV.pass == 4'd0 || `COV.pass == 4'd9));
      helper_bank: assert (`COV.round_bank <= 2'd2);
      helper_pass_end: assert (`COV.delay_pass_end == expect_pass_end);
      helper_capture_b: assert (`COV.delay_capture_b == expect_pass_end);
      helper_capture_a: assert (`COV.delay_capture_a == expect_capture_a);
      helper_delay_pass: assert (age > 6'd3 || !ended || (`COV.delay_column[age[1:0]] == ended_column
                                                         && `COV.delay_diagonal[age[1:0]] == ended_diagonal));
      helper_readout: assert (`COV.readout_active == (ended && age >= 6'd4 && age <= 6'd11));
      helper_readout_item: assert (!`COV.readout_active
                                   || (`COV.readout_count == 4'(age - 6'd4) && `COV.readout_last == 4'd7
                                       && `COV.readout_column == ended_column
                                       && `COV.readout_diagonal == ended_diagonal));
      helper_element: assert (`COV.element_valid == (ended && age >= 6'd5 && age <= 6'd12));
      helper_element_item: assert (!`COV.element_valid
                                   || (`COV.element_row == 3'(age - 6'd5) && `COV.element_column == ended_column
                                       && `COV.element_diagonal == ended_diagonal));
      helper_biased: assert (`COV.biased_valid == (ended && !ended_diagonal && age >= 6'd6 && age <= 6'd13));
      helper_biased_item: assert (!`COV.biased_valid
                                  || (`COV.biased_row == 3'(age - 6'd6) && `COV.biased_column == ended_column));
      helper_coarse: assert (`COV.coarse_valid == (ended && !ended_diagonal && age >= 6'd7 && age <= 6'd14));
      helper_coarse_item: assert (!`COV.coarse_valid
                                  || (`COV.coarse_row == 3'(age - 6'd7) && `COV.coarse_column == ended_column));
      helper_fine: assert (`COV.fine_valid == (ended && !ended_diagonal && age >= 6'd8 && age <= 6'd15));
      helper_fine_item: assert (!`COV.fine_valid
                                || (`COV.fine_row == 3'(age - 6'd8) && `COV.fine_column == ended_column));
      helper_write: assert ((`COV.write_select != '0) == (ended && !ended_diagonal && age == 6'd16));

      // subband counters and completion
      helper_none_issued: assert (!none_issued || (`COV.round_subband == '0 && `COV.read_subband == '0));
      helper_round: assert (none_issued || `COV.round_subband
                            == `COV.issue_subband + 5'(issue_done && end_age >= 6'd16));
      helper_finishing: assert (`COV.finishing == (issue_done && end_age == 6'd16
                                                   && `COV.issue_subband == `COV.last_subband));
      helper_done: assert (dut.cov_done == (issue_done && end_age == 6'd17
                                            && `COV.issue_subband == `COV.last_subband));

      // estimate reads, timed from their start; a read of a bank above 9
      // returns nothing
      helper_read_active: assert (`COV.read_active == (read_age <= 6'd31));
      helper_read_count: assert (!`COV.read_active || `COV.read_count == read_age[4:0]);
      helper_read_enable: assert (`COV.est_rd_en == (read_age >= 6'd1 && read_age <= 6'd32));
      helper_read_select: assert ((`INGRESS.read_select == '0 || (read_age >= 6'd2 && read_age <= 6'd33))
                                  && (`INGRESS.read_select_late == '0 || (read_age >= 6'd3 && read_age <= 6'd34))
                                  && (!`INGRESS.est_rd_valid || (read_age >= 6'd4 && read_age <= 6'd35)));
      helper_fill: assert (read_age > 6'd35 || `COV.fill_count <= 5'(read_age >= 6'd4 ? read_age - 6'd4 : 6'd0));
      helper_fill_complete: assert (!`COV.fill_complete || (read_age == 6'd36 && `COV.fill_count == '0));

      // which subband is read
      helper_read_overlap: assert (!overlap || (`COV.read_subband == `COV.issue_subband + 5'd1
                                                && read_age == 6'(position - 5'd27)));
      helper_read_issue: assert (!`COV.issue_active || overlap
                                 || (`COV.read_subband == `COV.issue_subband && `COV.fill_count == '0
                                     && read_age == ((`COV.pass != 4'd0 || position >= 5'd26)
                                                     ? 6'd63 : 6'd37 + 6'(position))));
      helper_read_ahead: assert (!issue_done || (`COV.issue_subband == `COV.last_subband
                                                  ? (`COV.read_subband == `COV.issue_subband && read_age == 6'd63
                                                     && `COV.fill_count == '0)
                                                  : (`COV.read_subband == `COV.issue_subband + 5'd1
                                                     && read_age == ((end_age >= 6'd58) ? 6'd63 : end_age + 6'd5))));
    end
  end

`undef INGRESS
`undef COV
`undef CTRL
`endif

endmodule
