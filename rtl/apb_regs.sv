// Register file of the APB domain.
// Every access completes in its first access-phase cycle: the setup phase is
// decoded at the edge that ends it, so pready, prdata and pslverr all come
// from registers, and the write itself lands at the edge that completes the
// access. Core events arrive on a request toggle through a synchronizer and
// an edge detector that are never reset, and they are acknowledged but ignored
// while the domain is in reset and for four cycles after it.
module apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_timed,

  // APB slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // to the core, held
  output logic        enable,
  output logic [5:0]  cfg_ports,
  output logic [2:0]  cfg_step,
  output logic [4:0]  cfg_subbands,
  output logic [1:0]  cfg_rank,
  output logic [4:0]  cfg_iter,

  // from the core, clk domain
  input  logic        busy,
  input  logic        event_req,
  input  logic        event_done,
  input  logic        event_reset,
  input  logic        event_degenerate,
  output logic        event_ack
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_CFG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_INT_STATUS = 10'h003;
  localparam logic [9:0] ADDR_INT_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_ID = 10'h005;
  localparam logic [9:0] ADDR_REPORTS = 10'h006;

  localparam logic [31:0] BLOCK_ID = 32'h5343_0101;
  localparam logic [31:0] CFG_RESET = 32'h2213_0120;
  localparam int QUIET_CYCLES = 4;

  // delayed reset and quiet window
  // ENABLE is cleared at the first reset edge and everything else one edge
  // later, so the core never copies a configuration that is being cleared.
  logic       reset_late;
  logic [2:0] quiet_count;
  logic       quiet;

  always_ff @(posedge clk) begin
    reset_late <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 3'(QUIET_CYCLES);
    end else if (quiet_count != 3'd0) begin
      quiet_count <= quiet_count - 3'd1;
    end
  end

  assign quiet = rst | (quiet_count != 3'd0);

  // core status and events
  // The event bits are held by the core from its request until this
  // acknowledge returns, so they are read directly when the request is taken.
  logic       busy_seen;
  logic       event_seen;
  logic       event_take;
  logic [2:0] event_set;

  cdc_sync #(.WIDTH(1)) u_busy_sync (
    .clk (clk),
    .d   (busy),
    .q   (busy_seen)
  );

  cdc_sync #(.WIDTH(1)) u_event_sync (
    .clk (clk),
    .d   (event_req),
    .q   (event_seen)
  );

  always_ff @(posedge clk) begin
    event_ack <= event_seen;
  end

  assign event_take = (event_seen ^ event_ack) & ~quiet;
  assign event_set = {event_degenerate, event_reset, event_done} & {3{event_take}};

  // access decode
  logic       access_start;
  logic       access_done;
  logic       write_done;
  logic [9:0] word_addr;
  logic       cfg_legal;
  logic       read_error;
  logic       write_error;
  logic       access_error;

  assign access_start = psel & ~(penable & pready) & ~quiet;
  assign access_done = psel & penable & pready;
  assign write_done = access_done & pwrite & ~pslverr;
  assign word_addr = paddr[11:2];

  // byte lanes and reserved bits are ignored
  logic unused_bits;

  assign unused_bits = ^{paddr[1:0], pwdata[31], pwdata[23:21], pwdata[15:11], pwdata[7:6]};

  always_comb begin
    cfg_legal = 1'b1;
    if (pwdata[5:0] != 6'd8 && pwdata[5:0] != 6'd12 && pwdata[5:0] != 6'd16 &&
        pwdata[5:0] != 6'd24 && pwdata[5:0] != 6'd32) begin
      cfg_legal = 1'b0;
    end
    if (pwdata[10:8] < 3'd1 || pwdata[10:8] > 3'd4) begin
      cfg_legal = 1'b0;
    end
    if (pwdata[20:16] < 5'd1 || pwdata[20:16] > 5'd19) begin
      cfg_legal = 1'b0;
    end
    if (pwdata[25:24] != 2'd1 && pwdata[25:24] != 2'd2) begin
      cfg_legal = 1'b0;
    end
    if (pwdata[30:26] < 5'd4 || pwdata[30:26] > 5'd16) begin
      cfg_legal = 1'b0;
    end
  end

  always_comb begin
    read_error = 1'b0;
    write_error = 1'b0;
    case (word_addr)
      ADDR_CTRL, ADDR_INT_STATUS, ADDR_INT_ENABLE: begin
      end
      ADDR_CFG: begin
        write_error = enable | busy_seen | ~cfg_legal;
      end
      ADDR_STATUS, ADDR_ID, ADDR_REPORTS: begin
        write_error = 1'b1;
      end
      default: begin
        read_error = 1'b1;
        write_error = 1'b1;
      end
    endcase
  end

  assign access_error = pwrite ? write_error : read_error;

  // read mux
  logic [2:0]  int_status;
  logic [2:0]  int_enable;
  logic [15:0] reports;
  logic [31:0] read_value;

  always_comb begin
    case (word_addr)
      ADDR_CTRL: read_value = {31'd0, enable};
      ADDR_CFG: read_value = {1'b0, cfg_iter, cfg_rank, 3'd0, cfg_subbands, 5'd0, cfg_step, 2'd0, cfg_ports};
      ADDR_STATUS: read_value = {30'd0, irq, busy_seen};
      ADDR_INT_STATUS: read_value = {29'd0, int_status};
      ADDR_INT_ENABLE: read_value = {29'd0, int_enable};
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_REPORTS: read_value = {16'd0, reports};
      default: read_value = 32'd0;
    endcase
  end

  // response
  logic pready_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      pready_reg <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready_reg <= access_start;
      if (access_start) begin
        pslverr <= access_error;
        prdata <= pwrite ? 32'd0 : read_value;
      end
    end
  end

  assign pready = pready_reg & ~rst_timed;

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (write_done && word_addr == ADDR_CTRL) begin
      enable <= pwdata[0];
    end
  end

  // CFG
  always_ff @(posedge clk) begin
    if (reset_late) begin
      cfg_ports <= CFG_RESET[5:0];
      cfg_step <= CFG_RESET[10:8];
      cfg_subbands <= CFG_RESET[20:16];
      cfg_rank <= CFG_RESET[25:24];
      cfg_iter <= CFG_RESET[30:26];
    end else if (write_done && word_addr == ADDR_CFG) begin
      cfg_ports <= pwdata[5:0];
      cfg_step <= pwdata[10:8];
      cfg_subbands <= pwdata[20:16];
      cfg_rank <= pwdata[25:24];
      cfg_iter <= pwdata[30:26];
    end
  end

  // INT_STATUS, an event beats a clearing write
  logic [2:0] int_clear;

  assign int_clear = (write_done && word_addr == ADDR_INT_STATUS) ? pwdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (reset_late) begin
      int_status <= 3'd0;
    end else begin
      int_status <= (int_status & ~int_clear) | event_set;
    end
  end

  // INT_ENABLE
  always_ff @(posedge clk) begin
    if (reset_late) begin
      int_enable <= 3'd0;
    end else if (write_done && word_addr == ADDR_INT_ENABLE) begin
      int_enable <= pwdata[2:0];
    end
  end

  // REPORTS
  always_ff @(posedge clk) begin
    if (reset_late) begin
      reports <= 16'd0;
    end else if (event_set[0]) begin
      reports <= reports + 16'd1;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(int_status & int_enable);
    end
  end

endmodule
