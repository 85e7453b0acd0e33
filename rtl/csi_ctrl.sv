// Report sequencer of the core.
// The core arms once it sees ENABLE low after a reset or a report, and starts
// when it is armed and sees ENABLE high, copying CFG as it leaves idle. The
// phases then follow each other on one-cycle start and done pulses, and every
// phase keeps the clocks of its units running from its start until a few
// cycles after its done. Events go to the APB domain over a request and
// acknowledge channel, which only a reset of both domains clears.
module csi_ctrl (
  input  logic       clk,
  input  logic       sync_clk,
  input  logic       rst,

  // from the APB domain
  input  logic       apb_rst,
  input  logic       enable,
  input  logic [5:0] reg_ports,
  input  logic [2:0] reg_step,
  input  logic [4:0] reg_subbands,
  input  logic [1:0] reg_rank,
  input  logic [4:0] reg_iter,

  // to the APB domain
  output logic       busy,
  output logic       event_req,
  output logic       event_done,
  output logic       event_reset,
  output logic       event_degenerate,
  input  logic       event_ack,

  // report configuration
  output logic [5:0] cfg_ports,
  output logic [2:0] cfg_step,
  output logic [4:0] cfg_subbands,
  output logic [1:0] cfg_rank,
  output logic [4:0] cfg_iter,

  // phase sequencing
  output logic       ingest_start,
  output logic       select_start,
  output logic       cov_start,
  output logic       eigen_start,
  output logic       quant_start,
  input  logic       ingest_done,
  input  logic       select_done,
  input  logic       cov_done,
  input  logic       eigen_done,
  input  logic       report_done,

  // reported vectors
  input  logic       vec_valid,
  input  logic       vec_layer,
  input  logic       vec_zero,

  // clock gate enables
  output logic       gate_ingress,
  output logic       gate_energy,
  output logic       gate_select,
  output logic       gate_cov,
  output logic       gate_eigen,
  output logic       gate_quant,
  output logic       gate_packer,
  output logic       gate_lanes,
  output logic       gate_cov_banks,
  output logic       gate_coef_bank
);

  // phase indices and the phases each gate serves
  localparam int PHASES = 5;
  localparam int INGEST = 0;
  localparam int SELECT = 1;
  localparam int COVARIANCE = 2;
  localparam int EIGEN = 3;
  localparam int QUANTIZE = 4;

  localparam logic [PHASES-1:0] USE_INGRESS = 5'b00101;
  localparam logic [PHASES-1:0] USE_ENERGY = 5'b00011;
  localparam logic [PHASES-1:0] USE_SELECT = 5'b00010;
  localparam logic [PHASES-1:0] USE_COV = 5'b00100;
  localparam logic [PHASES-1:0] USE_EIGEN = 5'b01000;
  localparam logic [PHASES-1:0] USE_QUANT = 5'b11000;
  localparam logic [PHASES-1:0] USE_PACKER = 5'b10000;
  localparam logic [PHASES-1:0] USE_LANES = 5'b01101;
  localparam logic [PHASES-1:0] USE_COV_BANKS = 5'b01100;
  localparam logic [PHASES-1:0] USE_COEF_BANK = 5'b11000;

  // cycles a phase window stays open after its done
  localparam logic [3:0] LINGER = 4'd8;

  // APB signals seen in the core
  // The synchronizers are never reset, so a level held through a core reset
  // comes out of it unchanged and is not taken for a new change.
  logic enable_seen;
  logic apb_reset_seen;

  cdc_sync #(.WIDTH(1)) u_enable_sync (
    .clk (sync_clk),
    .d   (enable),
    .q   (enable_seen)
  );

  cdc_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk (sync_clk),
    .d   (apb_rst),
    .q   (apb_reset_seen)
  );

  // phase state
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_INGEST,
    STATE_SELECT,
    STATE_COVARIANCE,
    STATE_EIGEN,
    STATE_QUANTIZE
  } state_t;

  state_t            state;
  logic              armed;
  logic [PHASES-1:0] phase_start;
  logic [PHASES-1:0] phase_done;
  logic              report_finish;

  assign phase_start[INGEST] = (state == STATE_IDLE) & armed & enable_seen;
  assign phase_start[SELECT] = (state == STATE_INGEST) & ingest_done;
  assign phase_start[COVARIANCE] = (state == STATE_SELECT) & select_done;
  assign phase_start[EIGEN] = (state == STATE_COVARIANCE) & cov_done;
  assign phase_start[QUANTIZE] = (state == STATE_EIGEN) & eigen_done;

  assign phase_done[INGEST] = phase_start[SELECT];
  assign phase_done[SELECT] = phase_start[COVARIANCE];
  assign phase_done[COVARIANCE] = phase_start[EIGEN];
  assign phase_done[EIGEN] = phase_start[QUANTIZE];
  assign phase_done[QUANTIZE] = (state == STATE_QUANTIZE) & report_done;

  assign report_finish = phase_done[QUANTIZE];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      armed <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (phase_start[INGEST]) begin
            state <= STATE_INGEST;
            armed <= 1'b0;
            busy <= 1'b1;
          end else if (!enable_seen) begin
            armed <= 1'b1;
          end
        end
        STATE_INGEST: begin
          if (phase_start[SELECT]) begin
            state <= STATE_SELECT;
          end
        end
        STATE_SELECT: begin
          if (phase_start[COVARIANCE]) begin
            state <= STATE_COVARIANCE;
          end
        end
        STATE_COVARIANCE: begin
          if (phase_start[EIGEN]) begin
            state <= STATE_EIGEN;
          end
        end
        STATE_EIGEN: begin
          if (phase_start[QUANTIZE]) begin
            state <= STATE_QUANTIZE;
          end
        end
        STATE_QUANTIZE: begin
          if (report_finish) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // start pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_start <= 1'b0;
      select_start <= 1'b0;
      cov_start <= 1'b0;
      eigen_start <= 1'b0;
      quant_start <= 1'b0;
    end else begin
      ingest_start <= phase_start[INGEST];
      select_start <= phase_start[SELECT];
      cov_start <= phase_start[COVARIANCE];
      eigen_start <= phase_start[EIGEN];
      quant_start <= phase_start[QUANTIZE];
    end
  end

  // configuration copy
  // CFG is held in the APB domain and refuses writes while ENABLE is high, so
  // it is stable whenever the synchronized ENABLE lets the copy happen.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ports <= 6'd32;
      cfg_step <= 3'd1;
      cfg_subbands <= 5'd19;
      cfg_rank <= 2'd2;
      cfg_iter <= 5'd8;
    end else if (phase_start[INGEST]) begin
      cfg_ports <= reg_ports;
      cfg_step <= reg_step;
      cfg_subbands <= reg_subbands;
      cfg_rank <= reg_rank;
      cfg_iter <= reg_iter;
    end
  end

  // degenerate report, counting only the layers the report carries
  logic degenerate;

  always_ff @(posedge clk) begin
    if (rst) begin
      degenerate <= 1'b0;
    end else if (phase_start[INGEST]) begin
      degenerate <= 1'b0;
    end else if (vec_valid && vec_zero && (!vec_layer || cfg_rank == 2'd2)) begin
      degenerate <= 1'b1;
    end
  end

  // event channel
  // Events collect in pending bits and cross as one request toggle with the
  // bits held beside it until the APB domain returns the toggle. A new request
  // waits for that acknowledge, so events land in the order in which they
  // happened and none is lost to a second change within one APB sample.
  // A core reset leaves the channel alone, so a report whose last word was
  // taken at the edge where the reset asserts still counts, and resets that
  // end while a request is out share the next one.
  logic event_ack_seen;
  logic reset_pending;
  logic reset_end;
  logic pending_done;
  logic pending_degenerate;
  logic pending_reset;
  logic event_send;

  cdc_sync #(.WIDTH(1)) u_event_ack_sync (
    .clk (sync_clk),
    .d   (event_ack),
    .q   (event_ack_seen)
  );

  always_ff @(posedge clk) begin
    reset_pending <= rst;
  end

  assign reset_end = reset_pending & ~rst;
  assign event_send = (event_req == event_ack_seen) & (pending_done | pending_reset);

  // The channel clears only while the APB domain is seen in reset too,
  // because its edge detector ignores changes then.
  always_ff @(posedge clk) begin
    if (rst && apb_reset_seen) begin
      event_req <= 1'b0;
      event_done <= 1'b0;
      event_reset <= 1'b0;
      event_degenerate <= 1'b0;
      pending_done <= 1'b0;
      pending_degenerate <= 1'b0;
      pending_reset <= 1'b0;
    end else begin
      if (event_send) begin
        event_req <= ~event_req;
        event_done <= pending_done;
        event_reset <= pending_reset;
        event_degenerate <= pending_degenerate;
      end
      pending_done <= (pending_done & ~event_send) | report_finish;
      pending_degenerate <= (pending_degenerate & ~event_send) | (report_finish & degenerate);
      pending_reset <= (pending_reset & ~event_send) | reset_end;
    end
  end

  // phase windows
  logic [PHASES-1:0]      window;
  logic [PHASES-1:0]      window_next;
  logic [PHASES-1:0][3:0] linger;

  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      window_next[p] = phase_start[p] | (window[p] & (linger[p] != 4'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      linger <= '0;
    end else begin
      window <= window_next;
      for (int p = 0; p < PHASES; p++) begin
        if (phase_start[p]) begin
          linger[p] <= 4'd0;
        end else if (phase_done[p]) begin
          linger[p] <= LINGER;
        end else if (linger[p] != 4'd0) begin
          linger[p] <= linger[p] - 4'd1;
        end
      end
    end
  end

  // gate enables, registered and forced open by reset
  logic gate_ingress_reg;
  logic gate_energy_reg;
  logic gate_select_reg;
  logic gate_cov_reg;
  logic gate_eigen_reg;
  logic gate_quant_reg;
  logic gate_packer_reg;
  logic gate_lanes_reg;
  logic gate_cov_banks_reg;
  logic gate_coef_bank_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_ingress_reg <= 1'b0;
      gate_energy_reg <= 1'b0;
      gate_select_reg <= 1'b0;
      gate_cov_reg <= 1'b0;
      gate_eigen_reg <= 1'b0;
      gate_quant_reg <= 1'b0;
      gate_packer_reg <= 1'b0;
      gate_lanes_reg <= 1'b0;
      gate_cov_banks_reg <= 1'b0;
      gate_coef_bank_reg <= 1'b0;
    end else begin
      gate_ingress_reg <= |(window_next & USE_INGRESS);
      gate_energy_reg <= |(window_next & USE_ENERGY);
      gate_select_reg <= |(window_next & USE_SELECT);
      gate_cov_reg <= |(window_next & USE_COV);
      gate_eigen_reg <= |(window_next & USE_EIGEN);
      gate_quant_reg <= |(window_next & USE_QUANT);
      gate_packer_reg <= |(window_next & USE_PACKER);
      gate_lanes_reg <= |(window_next & USE_LANES);
      gate_cov_banks_reg <= |(window_next & USE_COV_BANKS);
      gate_coef_bank_reg <= |(window_next & USE_COEF_BANK);
    end
  end

  assign gate_ingress = gate_ingress_reg | rst;
  assign gate_energy = gate_energy_reg | rst;
  assign gate_select = gate_select_reg | rst;
  assign gate_cov = gate_cov_reg | rst;
  assign gate_eigen = gate_eigen_reg | rst;
  assign gate_quant = gate_quant_reg | rst;
  assign gate_packer = gate_packer_reg | rst;
  assign gate_lanes = gate_lanes_reg | rst;
  assign gate_cov_banks = gate_cov_banks_reg | rst;
  assign gate_coef_bank = gate_coef_bank_reg | rst;

endmodule
