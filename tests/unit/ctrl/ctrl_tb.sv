// Testbench of the register file and the sequencer on two unrelated clocks, times in ps

module ctrl_tb;

  // clocks, 740 ps and 9974 ps
  localparam int CORE_HALF = 370;
  localparam int APB_HALF = 4987;
  localparam int APB_PERIOD = 2 * APB_HALF;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CFG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] INT_ENABLE = 12'h010;
  localparam logic [11:0] ID = 12'h014;
  localparam logic [11:0] REPORTS = 12'h018;

  localparam logic [31:0] CFG_RESET = 32'h2213_0120;
  localparam logic [31:0] BLOCK_ID = 32'h5343_0101;

  logic clk;
  logic apb_clk;

  initial begin
    clk = 1'b0;
    forever #(CORE_HALF) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // resets
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic rst;
  // the core's handshake gating is outside this bench
  /* verilator lint_off UNUSEDSIGNAL */
  logic rst_timed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic apb_rst;
  logic apb_rst_timed;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst       (rst),
    .rst_timed (rst_timed)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (1'b0),
    .rst       (apb_rst),
    .rst_timed (apb_rst_timed)
  );

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        enable;
  logic [5:0]  reg_ports;
  logic [2:0]  reg_step;
  logic [4:0]  reg_subbands;
  logic [1:0]  reg_rank;
  logic [4:0]  reg_iter;
  logic        busy;
  logic        event_req;
  logic        event_done;
  logic        event_reset;
  logic        event_degenerate;
  logic        event_ack;

  apb_regs u_apb (
    .clk               (apb_clk),
    .rst               (apb_rst),
    .rst_timed         (apb_rst_timed),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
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

  // sequencer on an always-open gate
  logic       ctrl_clk;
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
  logic       vec_layer;
  logic       vec_zero;
  logic       gate_ingress;
  logic       gate_energy;
  logic       gate_select;
  logic       gate_cov;
  logic       gate_eigen;
  logic       gate_quant;
  logic       gate_packer;
  logic       gate_lanes;
  logic       gate_cov_banks;
  logic       gate_coef_bank;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (ctrl_clk)
  );

  csi_ctrl u_ctrl (
    .clk               (ctrl_clk),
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

  // datapath stand-in on the gated clocks
  logic       clk_ingress;
  logic       clk_select;
  logic       clk_cov;
  logic       clk_eigen;
  logic       clk_packer;
  logic       zero_layer1 = 1'b0;
  logic       zero_layer2 = 1'b0;
  logic       extra_layer2 = 1'b0;
  logic [7:0] phase_length = 8'd20;

  clock_gate u_gate_ingress (.clk(clk), .enable(gate_ingress), .test_enable(1'b0), .gated_clk(clk_ingress));
  clock_gate u_gate_select (.clk(clk), .enable(gate_select), .test_enable(1'b0), .gated_clk(clk_select));
  clock_gate u_gate_cov (.clk(clk), .enable(gate_cov), .test_enable(1'b0), .gated_clk(clk_cov));
  clock_gate u_gate_eigen (.clk(clk), .enable(gate_eigen), .test_enable(1'b0), .gated_clk(clk_eigen));
  clock_gate u_gate_packer (.clk(clk), .enable(gate_packer), .test_enable(1'b0), .gated_clk(clk_packer));

  phase_standin u_units (
    .clk_ingress  (clk_ingress),
    .clk_select   (clk_select),
    .clk_cov      (clk_cov),
    .clk_eigen    (clk_eigen),
    .clk_packer   (clk_packer),
    .rst          (rst),
    .ingest_start (ingest_start),
    .select_start (select_start),
    .cov_start    (cov_start),
    .eigen_start  (eigen_start),
    .quant_start  (quant_start),
    .ingest_done  (ingest_done),
    .select_done  (select_done),
    .cov_done     (cov_done),
    .eigen_done   (eigen_done),
    .report_done  (report_done),
    .cfg_subbands (cfg_subbands),
    .cfg_rank     (cfg_rank),
    .zero_layer1  (zero_layer1),
    .zero_layer2  (zero_layer2),
    .extra_layer2 (extra_layer2),
    .phase_length (phase_length),
    .vec_valid    (vec_valid),
    .vec_layer    (vec_layer),
    .vec_zero     (vec_zero)
  );

  // bookkeeping
  int          failures;
  int          starts;
  int          finishes;
  logic [31:0] last_copy;
  int          done_events;
  int          reset_events;
  int          degenerate_events;
  int          collisions;

  function automatic logic [31:0] pack_cfg(input logic [5:0] ports, input logic [2:0] step,
                                           input logic [4:0] subbands, input logic [1:0] rank,
                                           input logic [4:0] iter);
    return {1'b0, iter, rank, 3'd0, subbands, 5'd0, step, 2'd0, ports};
  endfunction

  task automatic fail(input string message);
    failures++;
    $error("%0t ps: %s", $time, message);
  endtask

  // core side monitors
  logic [31:0] cfg_last;
  logic        rst_last;
  int          gate_hold [5];
  logic [4:0]  unit_done;
  logic [4:0]  unit_start;
  logic [4:0]  unit_gate;

  assign unit_done = {report_done, eigen_done, cov_done, select_done, ingest_done};
  assign unit_start = {quant_start, eigen_start, cov_start, select_start, ingest_start};
  assign unit_gate = {gate_packer, gate_eigen, gate_cov, gate_select, gate_ingress};

  initial begin
    failures = 0;
    starts = 0;
    finishes = 0;
    last_copy = 32'd0;
    done_events = 0;
    reset_events = 0;
    degenerate_events = 0;
    collisions = 0;
    cfg_last = 32'd0;
    rst_last = 1'b1;
    apb_since_reset = 100;
    last_done = 0;
    last_degenerate = 0;
    for (int p = 0; p < 5; p++) begin
      gate_hold[p] = 0;
    end
  end

  logic [31:0] cfg_now;

  initial forever begin
    @(negedge clk);
    cfg_now = pack_cfg(cfg_ports, cfg_step, cfg_subbands, cfg_rank, cfg_iter);
    if (ingest_start === 1'b1) begin
      starts++;
      last_copy = cfg_now;
    end else if (cfg_now !== cfg_last && rst_last !== 1'b1) begin
      fail($sformatf("configuration changed outside a start: %h to %h", cfg_last, cfg_now));
    end
    if (report_done === 1'b1 && rst !== 1'b1) begin
      finishes++;
    end
    cfg_last = cfg_now;
    rst_last = rst;

    // gates open at every start, for four cycles after every done, and in reset
    for (int p = 0; p < 5; p++) begin
      if (gate_hold[p] > 0) begin
        if (unit_gate[p] !== 1'b1) begin
          fail($sformatf("gate %0d closed %0d cycles after done", p, 5 - gate_hold[p]));
        end
        gate_hold[p]--;
      end
      if (unit_start[p] === 1'b1 && unit_gate[p] !== 1'b1) begin
        fail($sformatf("gate %0d closed at its start", p));
      end
      if (unit_done[p] === 1'b1 && rst !== 1'b1) begin
        gate_hold[p] = 4;
      end
    end
    if (rst === 1'b1 && {gate_ingress, gate_energy, gate_select, gate_cov, gate_eigen, gate_quant,
                          gate_packer, gate_lanes, gate_cov_banks, gate_coef_bank} !== 10'h3FF) begin
      fail("a gate is closed during the core reset");
    end
  end

  // APB side monitors
  int apb_since_reset;
  time last_done;
  time last_degenerate;

  initial forever begin
    @(negedge apb_clk);
    if (apb_rst === 1'b1) begin
      apb_since_reset = 0;
      if (pready !== 1'b0) begin
        fail("pready high during the APB reset");
      end
    end else begin
      if (apb_since_reset < 100) begin
        apb_since_reset++;
      end
      if (apb_since_reset <= 4 && (pready !== 1'b0 || u_apb.int_status !== 3'd0)) begin
        fail("pready or INT_STATUS not quiet after the APB reset");
      end
    end
    if (u_apb.event_set[0] === 1'b1) begin
      done_events++;
    end
    if (u_apb.event_set[1] === 1'b1) begin
      reset_events++;
      if (rst !== 1'b0) begin
        fail("CORE_RESET raised while the core is in reset");
      end
    end
    if (u_apb.event_set[2] === 1'b1) begin
      degenerate_events++;
    end
    if (u_apb.event_set[0] === 1'b1) begin
      last_done = $time;
    end
    if (u_apb.event_set[2] === 1'b1) begin
      last_degenerate = $time;
    end
  end

  // an event meeting a clearing write keeps its bit
  initial forever begin
    @(posedge apb_clk);
    if (apb_rst === 1'b0 && u_apb.event_set[0] === 1'b1 && u_apb.int_clear[0] === 1'b1) begin
      collisions++;
      #1;
      if (u_apb.int_status[0] !== 1'b1) begin
        fail("clearing write beat a DONE event");
      end
    end
  end

  // event channel, core side
  // A request must carry exactly the events seen since the previous one.
  // DONE is report_done while BUSY is high, so it counts in the first cycle
  // of a core reset too. We keep our own copy of the core's APB reset
  // synchronizer to know the cycles in which the channel must clear. The
  // acknowledge crosses the same way, so a request may leave two falling
  // edges after the acknowledge matches and must leave by the third. Checks
  // start at the first clear, as the channel is unknown until then.
  localparam int LAND_WINDOW = 4;

  typedef struct {
    logic [2:0] bits;
    int         age;
    bit         met_quiet;
  } request_t;

  request_t   in_flight [$];
  logic [1:0] apb_reset_core;
  int         requests_sent;
  int         requests_landed;
  int         requests_dropped;
  int         dones_seen;
  int         dones_in_reset;

  always_ff @(posedge clk) begin
    apb_reset_core <= {apb_reset_core[0], apb_rst_timed};
  end

  initial begin : channel_model
    logic       channel_known;
    logic       request;
    logic [2:0] bits;
    logic       request_last;
    logic [2:0] bits_last;
    logic [2:0] pending;
    logic [2:0] events_last;
    logic       clear_last;
    logic       reset_last;
    logic       degenerate;
    logic       done_now;
    int         ack_match;

    channel_known = 1'b0;
    request_last = 1'b0;
    bits_last = 3'd0;
    pending = 3'd0;
    events_last = 3'd0;
    clear_last = 1'b0;
    reset_last = 1'b0;
    degenerate = 1'b0;
    ack_match = 0;
    requests_sent = 0;
    requests_landed = 0;
    requests_dropped = 0;
    dones_seen = 0;
    dones_in_reset = 0;

    forever begin
      @(negedge clk);
      request = event_req;
      bits = {event_degenerate, event_reset, event_done};

      // what the last rising edge did to the channel
      if (clear_last) begin
        if (request !== 1'b0 || bits !== 3'd0) begin
          fail("event channel not cleared with both domains in reset");
        end
        channel_known = 1'b1;
        pending = 3'd0;
      end else if (channel_known) begin
        if (request !== request_last) begin
          if (ack_match < 2) begin
            fail("event request sent ahead of the acknowledge of the previous one");
          end
          if (bits[1:0] == 2'd0) begin
            fail("event request with neither DONE nor CORE_RESET");
          end else if (bits !== pending) begin
            fail($sformatf("event request carries %b, expected %b", bits, pending));
          end
          in_flight.push_back('{bits: bits, age: 0, met_quiet: 1'b0});
          requests_sent++;
          pending = events_last;
        end else begin
          if (bits !== bits_last) begin
            fail($sformatf("event bits changed from %b to %b with no request", bits_last, bits));
          end
          if (ack_match >= 3 && pending[1:0] != 2'd0) begin
            fail($sformatf("event request %b held back after the acknowledge", pending));
          end
          pending |= events_last;
        end
      end

      // events of this cycle
      done_now = busy === 1'b1 && report_done === 1'b1;
      if (done_now) begin
        dones_seen++;
        if (rst === 1'b1) begin
          dones_in_reset++;
        end
      end
      events_last = {done_now && degenerate, rst === 1'b0 && reset_last === 1'b1, done_now};
      clear_last = rst === 1'b1 && apb_reset_core[1] === 1'b1;

      if (rst !== 1'b0 || ingest_start === 1'b1) begin
        degenerate = 1'b0;
      end else if (vec_valid === 1'b1 && vec_zero === 1'b1 && (vec_layer === 1'b0 || cfg_rank == 2'd2)) begin
        degenerate = 1'b1;
      end

      if (event_ack === request) begin
        ack_match = (ack_match < 100) ? ack_match + 1 : ack_match;
      end else begin
        ack_match = 0;
      end
      request_last = request;
      bits_last = bits;
      reset_last = rst;
    end
  end

  // STATUS.IRQ model and event landing
  // INT_STATUS bits are set by core events and cleared by writes of 1,
  // INT_ENABLE is written from the bus, and irq is their registered OR. A
  // request takes an uncertain number of apb_clk cycles through the
  // synchronizer, so each of its bits is unknown for EVENT_WINDOW cycles
  // after the request changes, and stays unknown when a clearing write or the
  // quiet time after an APB reset falls inside that window. A later request
  // with the same bit opens a new window, since it lands after the first.
  localparam int EVENT_WINDOW = 6;
  localparam int QUIET_CYCLES = 4;

  logic [2:0] model_status;
  logic [2:0] model_status_known;
  logic [2:0] model_enable;
  logic       model_enable_known;
  logic       model_irq;
  logic       model_irq_known;
  logic       model_request;
  logic [2:0] window_spoiled;
  int         window_left [3];
  int         quiet_left;
  int         status_by_model;
  int         status_by_sample;

  initial begin : irq_model
    logic [2:0] opened;
    logic [2:0] landing;
    logic [2:0] enabled_set;
    logic [2:0] enabled_open;
    logic [2:0] clear;
    logic       write_done;
    logic       quiet;

    model_status = 3'd0;
    model_status_known = 3'd0;
    model_enable = 3'd0;
    model_enable_known = 1'b0;
    model_irq = 1'b0;
    model_irq_known = 1'b0;
    model_request = 1'b0;
    window_spoiled = 3'd0;
    window_left = '{0, 0, 0};
    quiet_left = 0;
    status_by_model = 0;
    status_by_sample = 0;

    forever begin
      @(posedge apb_clk);

      // irq from the state ahead of this edge
      enabled_set = model_status & model_status_known & model_enable;
      enabled_open = ~model_status_known & model_enable;
      model_irq = |enabled_set;
      model_irq_known = model_enable_known && (enabled_set != 3'd0 || enabled_open == 3'd0);

      // bus writes that complete at this edge
      write_done = psel && penable && pready && pwrite && !pslverr;
      clear = (write_done && paddr[11:2] == INT_STATUS[11:2]) ? pwdata[2:0] : 3'd0;
      if (write_done && paddr[11:2] == INT_ENABLE[11:2]) begin
        model_enable = pwdata[2:0];
        model_enable_known = 1'b1;
      end

      if (apb_rst !== 1'b0) begin
        quiet = 1'b1;
        quiet_left = QUIET_CYCLES;
      end else begin
        quiet = quiet_left > 0;
        if (quiet_left > 0) begin
          quiet_left--;
        end
      end

      opened = (event_req !== model_request) ? {event_degenerate, event_reset, event_done} : 3'd0;
      model_request = event_req;
      for (int b = 0; b < 3; b++) begin
        if (opened[b] === 1'b1) begin
          window_spoiled[b] = 1'b0;
          window_left[b] = EVENT_WINDOW;
          model_status_known[b] = model_status_known[b] & model_status[b];
        end else if (window_left[b] > 0) begin
          window_left[b]--;
          if (window_left[b] == 0) begin
            model_status[b] = 1'b1;
            model_status_known[b] = !window_spoiled[b];
          end
        end
        if (window_left[b] > 0 && (clear[b] || quiet)) begin
          window_spoiled[b] = 1'b1;
        end
        if (clear[b]) begin
          model_status[b] = 1'b0;
          model_status_known[b] = window_left[b] == 0;
        end
        if (quiet) begin
          model_status[b] = 1'b0;
          model_status_known[b] = 1'b1;
        end
      end

      if (apb_rst !== 1'b0) begin
        model_enable = 3'd0;
        model_enable_known = 1'b1;
      end

      // requests land oldest first and once, or are dropped while quiet
      landing = u_apb.event_set;
      if (|landing === 1'b1) begin
        if (landing[2] === 1'b1 && landing[0] !== 1'b1) begin
          fail("DEGENERATE landed without its DONE");
        end
        if (in_flight.size() == 0) begin
          fail($sformatf("event %b landed with no request out", landing));
        end else begin
          if (landing !== in_flight[0].bits) begin
            fail($sformatf("event %b landed, oldest request carries %b", landing, in_flight[0].bits));
          end
          void'(in_flight.pop_front());
          requests_landed++;
        end
      end
      foreach (in_flight[i]) begin
        in_flight[i].age++;
        in_flight[i].met_quiet |= quiet;
      end
      while (in_flight.size() > 0 && in_flight[0].age > LAND_WINDOW) begin
        if (!in_flight[0].met_quiet) begin
          fail($sformatf("event request %b never landed", in_flight[0].bits));
        end
        void'(in_flight.pop_front());
        requests_dropped++;
      end
    end
  end

  // A STATUS read returns irq as it was in the cycle in which the access was
  // taken. Where the model cannot know the bit, the read is held to irq as
  // sampled in that cycle.
  task automatic check_status_irq(input logic read_irq, input logic taken_irq,
                                  input logic taken_model, input logic taken_known);
    logic want;
    if (taken_known) begin
      want = taken_model;
      status_by_model++;
    end else begin
      want = taken_irq;
      status_by_sample++;
    end
    if (read_irq !== want) begin
      fail($sformatf("STATUS.IRQ read %b, expected %b from the %s", read_irq, want,
                     taken_known ? "model" : "irq sampled in the access cycle"));
    end
  endtask

  // APB master
  bit expect_wait = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int   waits;
    logic taken_irq;
    logic taken_model;
    logic taken_known;
    @(posedge apb_clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge apb_clk);
    taken_irq = irq;
    taken_model = model_irq;
    taken_known = model_irq_known;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (pready === 1'b1) begin
        break;
      end
      taken_irq = irq;
      taken_model = model_irq;
      taken_known = model_irq_known;
      waits++;
      if (waits > 1000) begin
        fail("access never completed");
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
    if (!write && addr[11:2] == STATUS[11:2]) begin
      check_status_irq(rdata[1], taken_irq, taken_model, taken_known);
    end
    if (waits != 0 && !expect_wait) begin
      fail($sformatf("access to %h took %0d wait states", addr, waits));
    end
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic want_err);
    logic [31:0] unused_rdata;
    logic        err;
    apb_access(1'b1, addr, data, unused_rdata, err);
    if (err !== want_err) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, addr, err, want_err));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (err !== 1'b0) begin
      fail($sformatf("read of %h refused", addr));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) begin
      fail($sformatf("read %h: %h, expected %h", addr, data, want));
    end
  endtask

  task automatic check_status(input logic busy_want);
    logic [31:0] data;
    read_reg(STATUS, data);
    if ({data[31:2], data[0]} !== {30'd0, busy_want}) begin
      fail($sformatf("read STATUS: %h, expected BUSY %b", data, busy_want));
    end
  endtask

  task automatic check_unmapped(input logic [11:0] addr);
    logic [31:0] data;
    logic        err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (err !== 1'b1 || data !== 32'd0) begin
      fail($sformatf("unmapped read %h: pslverr %b data %h", addr, err, data));
    end
    write_reg(addr, 32'hFFFF_FFFF, 1'b1);
  endtask

  task automatic pause(input int picoseconds);
    repeat (picoseconds / 1000) #1000;
    repeat (picoseconds % 1000) #1;
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // wait for an INT_STATUS bit, polling
  task automatic wait_status(input int bit_index, input int limit_us);
    logic [31:0] data;
    time         limit;
    limit = $time + limit_us * 1000000;
    forever begin
      read_reg(INT_STATUS, data);
      if (data[bit_index] === 1'b1) begin
        break;
      end
      if ($time > limit) begin
        fail($sformatf("INT_STATUS bit %0d never set", bit_index));
        break;
      end
    end
  endtask

  // both resets together, as at power-on
  task automatic power_on(input int apb_cycles);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (apb_cycles) #(APB_PERIOD);
    #1234;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_idle(8);
  endtask

  // one report, from CFG to cleared ENABLE
  task automatic run_report(input logic [31:0] config_word);
    int prior;
    prior = starts;
    write_reg(CFG, config_word, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    wait_status(0, 50);
    write_reg(CTRL, 32'd0, 1'b0);
    write_reg(INT_STATUS, 32'd7, 1'b0);
    if (starts != prior + 1) begin
      fail($sformatf("%0d reports started, expected 1", starts - prior));
    end
    if (last_copy !== config_word) begin
      fail($sformatf("report ran with %h, expected %h", last_copy, config_word));
    end
  endtask

  task automatic expect_no_start(input int wait_ns, input int expected);
    repeat (wait_ns) #1000;
    if (starts != expected) begin
      fail($sformatf("%0d unexpected report starts", starts - expected));
    end
  endtask

  // test sections
  logic [31:0] config_a;
  logic [31:0] config_b;
  logic [31:0] data;
  int          count_before;
  int          events_before;
  int          trial;
  int          release_offset;
  int          assert_offset;
  time         reset_fall;
  int          starts_before;

  task automatic test_registers();
    $display("registers and PSLVERR");
    check_reg(CTRL, 32'd0);
    check_reg(CFG, CFG_RESET);
    check_status(1'b0);
    check_reg(INT_STATUS, 32'd0);
    check_reg(INT_ENABLE, 32'd0);
    check_reg(ID, BLOCK_ID);
    check_reg(REPORTS, 32'd0);
    check_reg(12'h017, BLOCK_ID);
    check_unmapped(12'h01C);
    check_unmapped(12'h020);
    check_unmapped(12'h100);
    check_unmapped(12'hFFC);

    write_reg(STATUS, 32'hFFFF_FFFF, 1'b1);
    write_reg(ID, 32'd0, 1'b1);
    write_reg(REPORTS, 32'hFFFF, 1'b1);
    check_status(1'b0);
    check_reg(ID, BLOCK_ID);
    check_reg(REPORTS, 32'd0);

    write_reg(INT_ENABLE, 32'hFFFF_FFFF, 1'b0);
    check_reg(INT_ENABLE, 32'd7);
    write_reg(INT_ENABLE, 32'd0, 1'b0);
    write_reg(INT_STATUS, 32'hFFFF_FFFF, 1'b0);
    check_reg(INT_STATUS, 32'd0);
    write_reg(CTRL, 32'hFFFF_FFFE, 1'b0);
    check_reg(CTRL, 32'd0);

    // legal values, reserved bits ignored
    config_a = pack_cfg(6'd8, 3'd2, 5'd5, 2'd1, 5'd4);
    write_reg(CFG, config_a | 32'h80E0_F8C0, 1'b0);
    check_reg(CFG, config_a);
    write_reg(CFG, pack_cfg(6'd12, 3'd4, 5'd19, 2'd2, 5'd16), 1'b0);
    check_reg(CFG, pack_cfg(6'd12, 3'd4, 5'd19, 2'd2, 5'd16));
    write_reg(CFG, pack_cfg(6'd24, 3'd1, 5'd1, 2'd1, 5'd9), 1'b0);
    check_reg(CFG, pack_cfg(6'd24, 3'd1, 5'd1, 2'd1, 5'd9));
    write_reg(CFG, pack_cfg(6'd16, 3'd3, 5'd7, 2'd2, 5'd4), 1'b0);
    config_b = pack_cfg(6'd16, 3'd3, 5'd7, 2'd2, 5'd4);

    // each illegal field alone
    write_reg(CFG, pack_cfg(6'd0, 3'd1, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd10, 3'd1, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd33, 3'd1, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd40, 3'd1, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd63, 3'd1, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd0, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd5, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd7, 5'd19, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd0, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd20, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd31, 2'd2, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd19, 2'd0, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd19, 2'd3, 5'd8), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd19, 2'd2, 5'd3), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd19, 2'd2, 5'd17), 1'b1);
    write_reg(CFG, pack_cfg(6'd32, 3'd1, 5'd19, 2'd2, 5'd31), 1'b1);
    check_reg(CFG, config_b);

    // refused while ENABLE is high, and while BUSY is high
    phase_length = 8'd250;
    count_before = starts;
    write_reg(CTRL, 32'd1, 1'b0);
    write_reg(CFG, CFG_RESET, 1'b1);
    check_status(1'b1);
    write_reg(CTRL, 32'd0, 1'b0);
    write_reg(CFG, CFG_RESET, 1'b1);
    check_reg(CFG, config_b);
    check_status(1'b1);
    wait_status(0, 50);
    check_status(1'b0);
    write_reg(CFG, CFG_RESET, 1'b0);
    check_reg(CFG, CFG_RESET);
    check_reg(REPORTS, 32'd1);
    write_reg(INT_STATUS, 32'd7, 1'b0);
    if (starts != count_before + 1 || last_copy !== config_b) begin
      fail("report under the refused-write test did not run as configured");
    end
    phase_length = 8'd20;
  endtask

  task automatic test_reports();
    $display("reports, arming, interrupt and REPORTS");
    config_a = pack_cfg(6'd8, 3'd1, 5'd3, 2'd1, 5'd4);
    config_b = pack_cfg(6'd32, 3'd4, 5'd19, 2'd2, 5'd16);
    run_report(config_a);
    run_report(config_b);
    check_reg(REPORTS, 32'd3);

    // interrupt follows INT_STATUS and INT_ENABLE
    write_reg(INT_ENABLE, 32'd1, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    wait_status(0, 50);
    apb_idle(2);
    if (irq !== 1'b1) begin
      fail("irq low with DONE enabled");
    end
    write_reg(INT_ENABLE, 32'd6, 1'b0);
    apb_idle(2);
    if (irq !== 1'b0) begin
      fail("irq high with DONE masked");
    end
    write_reg(INT_ENABLE, 32'd1, 1'b0);
    write_reg(INT_STATUS, 32'd1, 1'b0);
    apb_idle(2);
    if (irq !== 1'b0) begin
      fail("irq high after DONE was cleared");
    end

    // ENABLE held high after a report starts nothing
    count_before = starts;
    expect_no_start(3000, count_before);
    write_reg(CTRL, 32'd0, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    wait_status(0, 50);
    if (starts != count_before + 1) begin
      fail("clear and set of ENABLE did not start a report");
    end
    write_reg(INT_STATUS, 32'd7, 1'b0);

    // a clear and set during a report does not count
    phase_length = 8'd250;
    write_reg(CTRL, 32'd0, 1'b0);
    count_before = starts;
    write_reg(CTRL, 32'd1, 1'b0);
    apb_idle(5);
    write_reg(CTRL, 32'd0, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    check_status(1'b1);
    wait_status(0, 50);
    write_reg(INT_STATUS, 32'd7, 1'b0);
    expect_no_start(3000, count_before + 1);
    write_reg(CTRL, 32'd0, 1'b0);
    phase_length = 8'd20;
    check_reg(REPORTS, 32'd6);
    write_reg(INT_ENABLE, 32'd0, 1'b0);
  endtask

  task automatic test_status_irq();
    int sampled_before;
    int polls;
    $display("STATUS.IRQ polled through DONE");
    write_reg(INT_STATUS, 32'd7, 1'b0);
    write_reg(INT_ENABLE, 32'd1, 1'b0);
    check_status(1'b0);

    // Poll as a driver would, until IRQ is seen. The first poll is moved by
    // one more apb_clk cycle each report, so that some read is taken in the
    // cycle in which INT_STATUS sets and irq has not yet followed.
    sampled_before = status_by_sample;
    write_reg(CFG, CFG_RESET, 1'b0);
    for (int report = 0; report < 8; report++) begin
      write_reg(CTRL, 32'd1, 1'b0);
      apb_idle(report % 4);
      polls = 0;
      data = 32'd0;
      while (data[1] !== 1'b1 && polls < 2000) begin
        read_reg(STATUS, data);
        polls++;
      end
      if (data[1] !== 1'b1) begin
        fail("STATUS.IRQ never set with DONE enabled");
      end
      apb_idle(EVENT_WINDOW + 2);
      check_status(1'b0);
      write_reg(CTRL, 32'd0, 1'b0);
      write_reg(INT_STATUS, 32'd7, 1'b0);
      check_status(1'b0);
    end
    if (status_by_sample == sampled_before) begin
      fail("no STATUS read fell in a DONE window");
    end

    // mask and unmask, each read straight after the write
    write_reg(CTRL, 32'd1, 1'b0);
    wait_status(0, 50);
    write_reg(INT_ENABLE, 32'd6, 1'b0);
    check_status(1'b0);
    write_reg(INT_ENABLE, 32'd1, 1'b0);
    check_status(1'b0);
    write_reg(CTRL, 32'd0, 1'b0);
    write_reg(INT_STATUS, 32'd7, 1'b0);
    write_reg(INT_ENABLE, 32'd0, 1'b0);
  endtask

  task automatic check_degenerate_order(input time report_start);
    if (last_degenerate < report_start || last_degenerate > last_done) begin
      fail("DEGENERATE missing or later than DONE");
    end
  endtask

  task automatic test_degenerate();
    time report_start;
    $display("DEGENERATE");
    zero_layer1 = 1'b1;
    report_start = $time;
    run_report(pack_cfg(6'd8, 3'd1, 5'd4, 2'd1, 5'd4));
    check_degenerate_order(report_start);
    if (u_apb.int_status !== 3'd0) begin
      fail("INT_STATUS not cleared");
    end
    events_before = degenerate_events;
    report_start = $time;
    run_report(pack_cfg(6'd8, 3'd1, 5'd4, 2'd2, 5'd4));
    check_degenerate_order(report_start);
    zero_layer1 = 1'b0;
    zero_layer2 = 1'b1;
    report_start = $time;
    run_report(pack_cfg(6'd8, 3'd1, 5'd4, 2'd2, 5'd4));
    check_degenerate_order(report_start);
    if (degenerate_events != events_before + 2) begin
      fail("zero vectors of a reported layer did not raise DEGENERATE");
    end

    // layer 2 of a rank-1 report is not reported
    extra_layer2 = 1'b1;
    events_before = degenerate_events;
    run_report(pack_cfg(6'd8, 3'd1, 5'd4, 2'd1, 5'd4));
    zero_layer2 = 1'b0;
    run_report(pack_cfg(6'd8, 3'd1, 5'd4, 2'd2, 5'd4));
    extra_layer2 = 1'b0;
    if (degenerate_events != events_before) begin
      fail("DEGENERATE raised by a layer the report does not carry");
    end
  endtask

  task automatic test_collision();
    $display("clearing write against a DONE event");
    for (int delay = 0; delay < 48; delay++) begin
      write_reg(CTRL, 32'd1, 1'b0);
      @(posedge report_done);
      repeat (delay % 8) #1300;
      apb_idle(delay / 8);
      write_reg(INT_STATUS, 32'd1, 1'b0);
      write_reg(CTRL, 32'd0, 1'b0);
      apb_idle(10);
      write_reg(INT_STATUS, 32'd7, 1'b0);
    end
    $display("  %0d collisions", collisions);
    if (collisions == 0) begin
      fail("no write ever met an event");
    end
  endtask

  task automatic test_core_reset();
    $display("core reset alone");
    power_on(8);
    write_reg(INT_ENABLE, 32'd7, 1'b0);
    config_a = pack_cfg(6'd12, 3'd2, 5'd6, 2'd2, 5'd5);
    run_report(config_a);

    // during a report, minimum length
    phase_length = 8'd250;
    write_reg(CFG, config_b, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    apb_idle(20);
    count_before = finishes;
    events_before = reset_events;
    #3217;
    rst_n = 1'b0;
    #(8 * 2 * CORE_HALF);
    rst_n = 1'b1;
    wait_status(1, 20);
    if (reset_events != events_before + 1) begin
      fail("core reset did not raise CORE_RESET once");
    end
    apb_idle(50);
    if (finishes != count_before || u_apb.int_status[0] !== 1'b0) begin
      fail("dropped report finished");
    end
    check_reg(CTRL, 32'd1);
    check_reg(CFG, config_b);
    check_reg(INT_ENABLE, 32'd7);
    check_reg(REPORTS, 32'd1);
    check_status(1'b0);
    expect_no_start(3000, starts);
    write_reg(INT_STATUS, 32'd7, 1'b0);
    write_reg(CTRL, 32'd0, 1'b0);
    phase_length = 8'd20;
    run_report(config_b);
    check_reg(REPORTS, 32'd2);

    // a report that ends just ahead of a core reset keeps its DONE
    for (int offset = 0; offset < 12; offset++) begin
      events_before = done_events;
      write_reg(CTRL, 32'd1, 1'b0);
      @(negedge report_done);
      repeat (offset) #293;
      rst_n = 1'b0;
      #20000;
      rst_n = 1'b1;
      wait_status(1, 20);
      apb_idle(10);
      if (done_events != events_before + 1) begin
        fail($sformatf("DONE lost to a core reset %0d ps after it", offset * 293));
      end
      write_reg(CTRL, 32'd0, 1'b0);
      write_reg(INT_STATUS, 32'd7, 1'b0);
    end
    check_reg(REPORTS, 32'd14);
  endtask

  // the core reset swept across the report_done pulse
  task automatic test_reset_at_done();
    int landed_before;
    int seen_before;
    $display("core reset asserted as a report ends");
    power_on(8);
    for (int offset = 0; offset < 24; offset++) begin
      landed_before = done_events;
      seen_before = dones_seen;
      write_reg(CTRL, 32'd1, 1'b0);
      @(posedge quant_start);
      repeat (int'(phase_length) - 3) @(posedge clk);
      repeat (offset) #181;
      rst_n = 1'b0;
      #(8 * 2 * CORE_HALF);
      rst_n = 1'b1;
      wait_status(1, 20);
      apb_idle(10);
      if (done_events - landed_before != dones_seen - seen_before) begin
        fail($sformatf("%0d DONE landed for %0d report ends, reset %0d ps into the sweep",
                       done_events - landed_before, dones_seen - seen_before, offset * 181));
      end
      write_reg(CTRL, 32'd0, 1'b0);
      write_reg(INT_STATUS, 32'd7, 1'b0);
    end
    $display("  %0d reports ended in the first cycle of the reset", dones_in_reset);
    if (dones_in_reset == 0) begin
      fail("no report ended in the first cycle of a core reset");
    end
  endtask

  task automatic test_apb_reset();
    $display("APB reset alone");
    power_on(8);
    write_reg(INT_ENABLE, 32'd7, 1'b0);
    config_a = pack_cfg(6'd16, 3'd3, 5'd10, 2'd2, 5'd6);

    // during a report that outlasts it, minimum length
    phase_length = 8'd250;
    write_reg(CFG, config_a, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    apb_idle(5);
    count_before = finishes;
    events_before = done_events;
    #777;
    apb_rst_n = 1'b0;
    #(4 * APB_PERIOD);
    apb_rst_n = 1'b1;
    apb_idle(8);
    check_reg(CTRL, 32'd0);
    check_reg(CFG, CFG_RESET);
    check_reg(INT_ENABLE, 32'd0);
    check_reg(REPORTS, 32'd0);
    check_status(1'b1);
    wait_status(0, 50);
    check_reg(REPORTS, 32'd1);
    if (finishes != count_before + 1 || last_copy !== config_a) begin
      fail("report under an APB reset did not finish");
    end
    expect_no_start(3000, starts);

    // a report that ends inside the APB reset sets no DONE
    write_reg(INT_STATUS, 32'd7, 1'b0);
    write_reg(CFG, config_a, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    apb_idle(5);
    count_before = finishes;
    apb_rst_n = 1'b0;
    #4000000;
    apb_rst_n = 1'b1;
    apb_idle(8);
    check_reg(INT_STATUS, 32'd0);
    check_reg(REPORTS, 32'd0);
    if (finishes != count_before + 1) begin
      fail("report under a long APB reset did not finish");
    end
    expect_no_start(2000, starts);
    check_reg(INT_STATUS, 32'd0);
    phase_length = 8'd20;

    // an access caught by the reset completes after the quiet cycles
    expect_wait = 1'b1;
    fork
      begin
        read_reg(ID, data);
      end
      begin
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        #(6 * APB_PERIOD);
        apb_rst_n = 1'b1;
      end
    join
    expect_wait = 1'b0;
    if (data !== BLOCK_ID) begin
      fail("access across the APB reset returned the wrong data");
    end
    apb_idle(8);
    run_report(CFG_RESET);
  endtask

  task automatic test_stale_config();
    $display("configuration written just before ENABLE");
    power_on(8);
    config_a = pack_cfg(6'd8, 3'd1, 5'd2, 2'd1, 5'd4);
    config_b = pack_cfg(6'd24, 3'd3, 5'd11, 2'd2, 5'd13);
    for (int i = 0; i < 6; i++) begin
      write_reg(CFG, (i % 2 == 0) ? config_a : config_b, 1'b0);
      write_reg(CTRL, 32'd1, 1'b0);
      wait_status(0, 50);
      if (last_copy !== ((i % 2 == 0) ? config_a : config_b)) begin
        fail($sformatf("report %0d ran with a stale configuration %h", i, last_copy));
      end
      write_reg(CTRL, 32'd0, 1'b0);
      write_reg(INT_STATUS, 32'd7, 1'b0);
    end
  endtask

  task automatic test_overlapping_resets();
    $display("overlapping resets");
    for (trial = 0; trial < 240; trial++) begin
      // half the trials start the core reset near the APB release, where a clear is latest
      if (trial % 2 == 0) begin
        assert_offset = ((trial * 7919) % 100000) - 50000;
        release_offset = -40000 + (trial / 2) * 1597;
      end else begin
        assert_offset = 95000 + ((trial / 2) * 337) % 42000;
        release_offset = assert_offset - 100000 + 8000 + ((trial * 4409) % 60000);
      end
      power_on(8);
      write_reg(INT_ENABLE, 32'd7, 1'b0);

      // Leave DONE and DEGENERATE held on a raised request, and every other
      // core idle with ENABLE high. The request after power-on carries
      // CORE_RESET, so the second report is the one that raises it again.
      zero_layer1 = 1'b1;
      write_reg(CFG, pack_cfg(6'd8, 3'd1, 5'd3, 2'd2, 5'd4), 1'b0);
      for (int report = 0; report < 2; report++) begin
        write_reg(CTRL, 32'd1, 1'b0);
        wait_status(0, 50);
        if (report == 0 || trial % 2 == 0) begin
          write_reg(CTRL, 32'd0, 1'b0);
        end
        write_reg(INT_STATUS, 32'd7, 1'b0);
      end
      zero_layer1 = 1'b0;
      if (event_req !== 1'b1 || event_done !== 1'b1 || event_degenerate !== 1'b1) begin
        fail("DONE and DEGENERATE not held on a raised request ahead of the overlap");
      end
      count_before = done_events + degenerate_events;
      starts_before = starts;

      // APB reset of 100 ns, core reset from assert_offset to release_offset around it
      fork
        begin
          pause((assert_offset < 0) ? -assert_offset : 0);
          apb_rst_n = 1'b0;
          #100000;
          apb_rst_n = 1'b1;
        end
        begin
          pause((assert_offset > 0) ? assert_offset : 0);
          rst_n = 1'b0;
          pause(100000 - assert_offset + release_offset);
          rst_n = 1'b1;
        end
      join
      #1000000;
      if (done_events + degenerate_events != count_before) begin
        fail($sformatf("false event with resets %0d ps and %0d ps apart", assert_offset, release_offset));
      end
      if (starts != starts_before) begin
        fail("report started after overlapping resets");
      end
      check_reg(REPORTS, 32'd0);
      check_reg(CFG, CFG_RESET);
      data = {29'd0, u_apb.int_status};
      if (data[0] !== 1'b0 || data[2] !== 1'b0) begin
        fail("DONE or DEGENERATE set by overlapping resets");
      end
    end
    $display("  %0d trials", trial);
  endtask

  task automatic test_long_core_reset();
    $display("core reset of 1 us with ENABLE toggled");
    for (int ending = 0; ending < 3; ending++) begin
      power_on(8);
      if (ending == 2) begin
        run_report(CFG_RESET);
        write_reg(CTRL, 32'd1, 1'b0);
        wait_status(0, 50);
        write_reg(INT_STATUS, 32'd7, 1'b0);
      end
      count_before = starts;
      events_before = reset_events;
      rst_n = 1'b0;
      reset_fall = $time;
      apb_idle(10);
      write_reg(CTRL, 32'd1, 1'b0);
      apb_idle(10);
      write_reg(CTRL, 32'd0, 1'b0);
      apb_idle(10);
      write_reg(CTRL, 32'd1, 1'b0);
      if (ending == 1) begin
        apb_idle(10);
        write_reg(CTRL, 32'd0, 1'b0);
      end
      pause(1000000 - int'($time - reset_fall));
      rst_n = 1'b1;
      wait_status(1, 20);
      if (reset_events != events_before + 1) begin
        fail("long core reset did not raise CORE_RESET once");
      end
      write_reg(INT_STATUS, 32'd7, 1'b0);
      expect_no_start(3000, count_before);
      if (ending == 1) begin
        write_reg(CTRL, 32'd1, 1'b0);
      end else begin
        write_reg(CTRL, 32'd0, 1'b0);
        expect_no_start(500, count_before);
        write_reg(CTRL, 32'd1, 1'b0);
      end
      wait_status(0, 50);
      if (starts != count_before + 1) begin
        fail("report after the long core reset did not start once");
      end
      write_reg(CTRL, 32'd0, 1'b0);
      write_reg(INT_STATUS, 32'd7, 1'b0);
    end
  endtask

  task automatic test_apb_reset_idle();
    $display("APB reset with the core idle and ENABLE high");
    config_a = pack_cfg(6'd8, 3'd2, 5'd1, 2'd1, 5'd4);
    for (int offset = 0; offset < 40; offset++) begin
      power_on(8);
      write_reg(CFG, config_a, 1'b0);
      write_reg(CTRL, 32'd1, 1'b0);
      if (offset == 0) begin
        wait_status(0, 50);
        apb_idle(20);
      end else begin
        repeat (offset - 1) #613;
      end
      count_before = starts;
      apb_rst_n = 1'b0;
      #(4 * APB_PERIOD);
      apb_rst_n = 1'b1;
      apb_idle(8);
      #3000000;
      if (starts > count_before + 1 || (starts == count_before + 1 && last_copy !== config_a)) begin
        fail($sformatf("APB reset %0d ps after ENABLE started a report with %h", offset * 613, last_copy));
      end
      if (offset == 0 && starts != count_before) begin
        fail("APB reset of an idle core started a report");
      end
      count_before = starts;
      write_reg(CTRL, 32'd1, 1'b0);
      wait_status(0, 50);
      if (starts != count_before + 1 || last_copy !== CFG_RESET) begin
        fail($sformatf("report after the APB reset ran with %h", last_copy));
      end
    end
  endtask

  task automatic test_minimum_resets();
    $display("minimum reset lengths");
    power_on(8);
    write_reg(INT_ENABLE, 32'd7, 1'b0);
    write_reg(CFG, config_a, 1'b0);
    for (int i = 0; i < 16; i++) begin
      events_before = reset_events;
      repeat (i) #171;
      rst_n = 1'b0;
      #(8 * 2 * CORE_HALF);
      rst_n = 1'b1;
      wait_status(1, 20);
      if (reset_events != events_before + 1) begin
        fail("short core reset not seen once");
      end
      write_reg(INT_STATUS, 32'd7, 1'b0);
    end
    write_reg(INT_ENABLE, 32'd0, 1'b0);
    for (int i = 0; i < 16; i++) begin
      write_reg(INT_ENABLE, 32'd5, 1'b0);
      repeat (i) #613;
      apb_rst_n = 1'b0;
      #(4 * APB_PERIOD);
      apb_rst_n = 1'b1;
      apb_idle(8);
      check_reg(INT_ENABLE, 32'd0);
      check_reg(CFG, CFG_RESET);
    end
    run_report(config_a);
  endtask

  initial begin
    power_on(8);
    test_registers();
    test_reports();
    test_status_irq();
    test_degenerate();
    test_collision();
    test_core_reset();
    test_reset_at_done();
    test_apb_reset();
    test_stale_config();
    test_long_core_reset();
    test_apb_reset_idle();
    test_minimum_resets();
    test_overlapping_resets();
    $display("%0d reports started, %0d finished", starts, finishes);
    $display("STATUS reads: %0d against the model, %0d against irq in the access cycle",
             status_by_model, status_by_sample);
    $display("event requests: %0d sent, %0d landed, %0d dropped in an APB reset",
             requests_sent, requests_landed, requests_dropped);
    if (requests_landed == 0 || requests_dropped == 0) begin
      fail("event channel model saw no request land or none dropped");
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
