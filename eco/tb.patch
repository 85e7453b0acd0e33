--- a/tb/serpens_csi_tb.sv
+++ b/tb/serpens_csi_tb.sv
@@ -25,12 +25,13 @@ module serpens_csi_tb;
 
   localparam logic [31:0] CFG_RESET = 32'h2213_0120;
   localparam logic [31:0] CFG_FIELDS = 32'h7F1F_073F;
-  localparam logic [31:0] ID_VALUE = 32'h5343_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5343_0101;
 
   localparam logic [31:0] DONE = 32'h1;
   localparam logic [31:0] CORE_RESET = 32'h2;
   localparam logic [31:0] DEGENERATE = 32'h4;
   localparam logic [31:0] ALL_EVENTS = 32'h7;
+  localparam logic [31:0] IRQ_PENDING = 32'h2;
 
   // ports
   logic         clk;
@@ -161,6 +162,23 @@ module serpens_csi_tb;
   int      apb_completions;
   realtime apb_setup_time;
 
+  // interrupt registers as the bench expects them
+  logic [2:0]  model_status;
+  logic [2:0]  model_enable;
+  bit   [2:0]  status_known;
+  bit   [2:0]  enable_known;
+  bit          model_irq;
+  bit          irq_known;
+  bit   [2:0]  window_open;
+  bit   [2:0]  window_spoiled;
+  int unsigned window_first [3];
+  int unsigned window_last [3];
+  int unsigned model_edges;
+  int unsigned blocked_edge;
+  bit          reset_tracked;
+  int unsigned reset_clear_edge;
+  bit          model_blocked;
+
   // bench state at time zero
   task automatic initialize();
     clk = 1'b0;
@@ -227,6 +245,21 @@ module serpens_csi_tb;
     est_stream = {};
     apb_requests = 0;
     apb_served = 0;
+    model_status = '0;
+    model_enable = '0;
+    status_known = '0;
+    enable_known = '0;
+    model_irq = 1'b0;
+    irq_known = 1'b0;
+    window_open = '0;
+    window_spoiled = '0;
+    window_first = '{default: 0};
+    window_last = '{default: 0};
+    model_edges = 0;
+    blocked_edge = 0;
+    reset_tracked = 1'b0;
+    reset_clear_edge = 0;
+    model_blocked = 1'b1;
   endtask
 
   function automatic void fail(string message);
@@ -480,6 +513,7 @@ module serpens_csi_tb;
       last_done_time = $realtime;
       last_done_edge = edge_number;
       reports_done++;
+      open_window(case_status[cur_case][2:0], rst_n !== 1'b1);
       note($sformatf("%s done, %0d cycles", case_name[cur_case], last_report_cycles));
       drop_expectation();
     end
@@ -581,11 +615,139 @@ module serpens_csi_tb;
       if (apb_edges >= 3) begin
         if ((in_reset || settling) && apb_pready !== 1'b0) fail("apb_pready high while the APB reset holds it low");
         if (((in_reset && next_edge >= apb_fall_edge + 5) || settling) && irq !== 1'b0) fail("irq high during the APB reset");
+        if (irq_known && irq !== model_irq) fail($sformatf("irq %b, the interrupt registers give %b", irq, model_irq));
       end
       if (irq === 1'b1) irq_seen = 1'b1;
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Interrupt register model
+  // ---------------------------------------------------------------------------
+
+  // An event lands in INT_STATUS at an APB edge that the bench knows only
+  // to within a few cycles, so the bit is unknown for that window, and also
+  // when a clear or an APB reset meets the window. A read of INT_STATUS
+  // outside every window makes unknown bits known again.
+  localparam int EVENT_WINDOW = 7;
+  localparam int RESET_CLEAR = 4;
+  localparam int RESET_SETTLE = 8;
+
+  function automatic void open_window(logic [2:0] bits, bit spoiled);
+    for (int b = 0; b < 3; b++) begin
+      if (!bits[b]) continue;
+      if (!(status_known[b] && model_status[b] === 1'b1)) status_known[b] = 1'b0;
+      if (!window_open[b]) begin
+        window_first[b] = model_edges;
+        window_spoiled[b] = spoiled;
+      end
+      else if (spoiled) window_spoiled[b] = 1'b1;
+      window_open[b] = 1'b1;
+      window_last[b] = model_edges + EVENT_WINDOW;
+    end
+  endfunction
+
+  function automatic void close_window(int b);
+    window_open[b] = 1'b0;
+    if (window_spoiled[b] || blocked_edge >= window_first[b]) begin
+      status_known[b] = 1'b0;
+    end
+    else begin
+      model_status[b] = 1'b1;
+      status_known[b] = 1'b1;
+    end
+  endfunction
+
+  // irq as the registers give it, known when one enabled bit is surely set
+  // or every bit is surely masked or clear
+  function automatic void irq_from_model(output bit value, output bit known);
+    bit all_low;
+    value = 1'b0;
+    all_low = 1'b1;
+    for (int b = 0; b < 3; b++) begin
+      if (status_known[b] && enable_known[b] && model_status[b] === 1'b1 && model_enable[b] === 1'b1) value = 1'b1;
+      if (!((status_known[b] && model_status[b] === 1'b0) || (enable_known[b] && model_enable[b] === 1'b0))) all_low = 1'b0;
+    end
+    known = value || all_low;
+  endfunction
+
+  initial begin : register_model
+    bit          write_done;
+    logic [11:0] write_addr;
+    logic [31:0] write_data;
+    bit          irq_next;
+    bit          irq_next_known;
+    forever begin
+      // bus and registers just ahead of the edge
+      @(negedge apb_clk);
+      #(apb_period / 4.0);
+      write_done = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1
+                   && apb_pready === 1'b1 && apb_pslverr === 1'b0;
+      write_addr = apb_paddr;
+      write_data = apb_pwdata;
+      irq_from_model(irq_next, irq_next_known);
+
+      @(posedge apb_clk);
+      model_edges++;
+      model_irq = irq_next;
+      irq_known = irq_next_known;
+
+      // writes
+      if (write_done && write_addr[11:2] == ADDR_INT_ENABLE[11:2]) begin
+        model_enable = write_data[2:0];
+        enable_known = '1;
+      end
+      if (write_done && write_addr[11:2] == ADDR_INT_STATUS[11:2]) begin
+        for (int b = 0; b < 3; b++) begin
+          if (!write_data[b]) continue;
+          if (window_open[b]) begin
+            window_spoiled[b] = 1'b1;
+            status_known[b] = 1'b0;
+          end
+          else begin
+            model_status[b] = 1'b0;
+            status_known[b] = 1'b1;
+          end
+        end
+      end
+
+      // events
+      for (int b = 0; b < 3; b++) begin
+        if (window_open[b] && model_edges >= window_last[b]) close_window(b);
+      end
+
+      // APB reset
+      // The registers clear at the third or fourth edge after the fall, so
+      // they are unknown from the first edge and zero from the fifth.
+      if (apb_rst_n !== 1'b1) begin
+        if (!reset_tracked) begin
+          reset_tracked = 1'b1;
+          reset_clear_edge = model_edges + RESET_CLEAR;
+        end
+        blocked_edge = model_edges + RESET_SETTLE;
+      end
+      if (reset_tracked) begin
+        if (model_edges < reset_clear_edge) begin
+          status_known = '0;
+          enable_known = '0;
+        end
+        else begin
+          model_status = '0;
+          model_enable = '0;
+          status_known = '1;
+          enable_known = '1;
+          if (apb_rst_n === 1'b1) reset_tracked = 1'b0;
+        end
+      end
+      model_blocked = model_edges <= blocked_edge;
+    end
+  end
+
+  initial forever begin
+    @(posedge rst_n);
+    open_window(CORE_RESET[2:0], 1'b0);
+  end
+
   // ---------------------------------------------------------------------------
   // APB master
   // ---------------------------------------------------------------------------
@@ -604,6 +766,47 @@ module serpens_csi_tb;
   int          apb_requests;
   int          apb_served;
 
+  // state in the setup cycle of the current access
+  logic        setup_irq;
+  bit          setup_irq_model;
+  bit          setup_irq_known;
+  logic [2:0]  setup_status;
+  bit   [2:0]  setup_status_known;
+  bit   [2:0]  setup_window;
+  bit          setup_blocked;
+
+  function automatic void sample_setup();
+    setup_irq = irq;
+    setup_irq_model = model_irq;
+    setup_irq_known = irq_known;
+    setup_status = model_status;
+    setup_status_known = status_known;
+    setup_window = window_open;
+    setup_blocked = model_blocked;
+  endfunction
+
+  // STATUS.IRQ is the irq register as it stood in the setup cycle
+  function automatic void check_status_read(logic [31:0] data);
+    if (data[31:2] !== 30'd0) fail($sformatf("STATUS reads %h, bits 31:2 set", data));
+    if (data[1] !== setup_irq) fail($sformatf("STATUS.IRQ %b, irq %b in the setup cycle", data[1], setup_irq));
+    if (setup_irq_known && data[1] !== setup_irq_model) begin
+      fail($sformatf("STATUS.IRQ %b, the interrupt registers give %b", data[1], setup_irq_model));
+    end
+  endfunction
+
+  // INT_STATUS against the model where it is known, else the model learns it
+  function automatic void check_int_status_read(logic [31:0] data);
+    if (setup_blocked || model_blocked) return;
+    for (int b = 0; b < 3; b++) begin
+      if (setup_window[b] || window_open[b]) continue;
+      if (setup_status_known[b] && data[b] !== setup_status[b]) begin
+        fail($sformatf("INT_STATUS bit %0d reads %b, the model gives %b", b, data[b], setup_status[b]));
+      end
+      model_status[b] = data[b];
+      status_known[b] = 1'b1;
+    end
+  endfunction
+
   task automatic apb_request(input apb_op_t op, input bit write, input logic [11:0] addr,
                              input logic [31:0] wdata, input logic [31:0] mask);
     apb_req_op = op;
@@ -666,6 +869,7 @@ module serpens_csi_tb;
       apb_pwrite = apb_req_write;
       apb_paddr = apb_req_addr;
       apb_pwdata = apb_req_write ? apb_req_wdata : $urandom;
+      sample_setup();
       setup_edge = apb_edges + 1;
       apb_setup_time = $realtime + apb_period / 2.0;
       @(negedge apb_clk);
@@ -727,6 +931,10 @@ module serpens_csi_tb;
           end
           default: ;
         endcase
+        if (!apb_req_write && !apb_rsp_slverr) begin
+          if (apb_req_addr[11:2] == ADDR_STATUS[11:2]) check_status_read(apb_rsp_rdata);
+          if (apb_req_addr[11:2] == ADDR_INT_STATUS[11:2]) check_int_status_read(apb_rsp_rdata);
+        end
       end
       apb_served++;
     end
@@ -1925,6 +2133,153 @@ module serpens_csi_tb;
                    reports_done - first_report, copied, skipped));
   endtask
 
+  // STATUS.IRQ through events, enable changes, clears and resets
+  // The APB master checks each STATUS read. Reads here are spaced one or
+  // two cycles apart at random, so that some setup cycle meets each change
+  // of irq.
+  task automatic poll_status(int reads);
+    logic [31:0] data;
+    for (int i = 0; i < reads; i++) begin
+      reg_read(ADDR_STATUS, data);
+      apb_idle($urandom_range(1));
+    end
+  endtask
+
+  task automatic expect_irq(bit pending);
+    reg_expect(ADDR_STATUS, pending ? IRQ_PENDING : 32'h0);
+    if (irq !== pending) fail($sformatf("irq %b, expected %b", irq, pending));
+  endtask
+
+  // a report to its DONE, polling STATUS while the events cross
+  task automatic report_events(int id);
+    est_push(id);
+    arm_report(id);
+    wait_output(case_sub[id], 3 * report_estimate(id));
+    for (int i = 0; i < 200 && reports_done != done_target; i++) poll_status(1);
+    wait_reports(done_target, 10);
+    poll_status(10);
+    reg_write(ADDR_CTRL, 32'h0);
+    reports_since_apb_reset++;
+  endtask
+
+  // enable and disable the pending bits, then clear them, each followed
+  // by STATUS reads at every gap from the write
+  task automatic toggle_pending(logic [31:0] pending, logic [31:0] final_enable);
+    for (int gap = 0; gap < 3; gap++) begin
+      reg_write(ADDR_INT_ENABLE, pending);
+      apb_idle(gap);
+      poll_status(2);
+      expect_irq(1'b1);
+      reg_write(ADDR_INT_ENABLE, ~pending & ALL_EVENTS);
+      apb_idle(gap);
+      poll_status(2);
+      expect_irq(1'b0);
+    end
+    reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
+    apb_idle(2);
+    expect_irq(1'b1);
+    for (int b = 0; b < 3; b++) begin
+      if (!pending[b]) continue;
+      reg_write(ADDR_INT_STATUS, 32'(1 << b));
+      poll_status(2);
+    end
+    expect_irq(1'b0);
+    reg_expect(ADDR_INT_STATUS, 32'h0);
+    reg_write(ADDR_INT_ENABLE, final_enable);
+  endtask
+
+  task automatic run_status_irq();
+    int          ids [$];
+    int          plain;
+    int          degenerate;
+    int          id;
+    logic [31:0] mask;
+    logic [31:0] pending;
+    logic [31:0] data;
+    short_cases(ids);
+    plain = -1;
+    degenerate = -1;
+    foreach (ids[i]) begin
+      if (plain < 0 && case_status[ids[i]] == DONE) plain = ids[i];
+      if (degenerate < 0 && case_status[ids[i]] == (DONE | DEGENERATE)) degenerate = ids[i];
+    end
+    if (plain < 0 || degenerate < 0) begin
+      fail("status_irq needs a plain and a degenerate short case");
+      return;
+    end
+    reg_write(ADDR_INT_STATUS, ALL_EVENTS);
+    apb_idle(2);
+    expect_irq(1'b0);
+
+    // each event with its own enable bit set, then with it clear
+    for (int round = 0; round < 6; round++) begin
+      case (round)
+        0: begin mask = DONE; pending = DONE; end
+        1: begin mask = CORE_RESET | DEGENERATE; pending = DONE; end
+        2: begin mask = DEGENERATE; pending = DONE | DEGENERATE; end
+        3: begin mask = CORE_RESET; pending = DONE | DEGENERATE; end
+        4: begin mask = CORE_RESET; pending = CORE_RESET; end
+        default: begin mask = DONE | DEGENERATE; pending = CORE_RESET; end
+      endcase
+      note($sformatf("events %h with INT_ENABLE %h", pending, mask));
+      reg_write(ADDR_INT_ENABLE, mask);
+      poll_status(2);
+      if (pending[1]) begin
+        core_reset(8, $urandom_range(7));
+        poll_status(16);
+      end
+      else report_events(pending[2] ? degenerate : plain);
+      reg_expect(ADDR_INT_STATUS, pending);
+      expect_irq((pending & mask) != 0);
+      toggle_pending(pending, mask);
+    end
+
+    // The first access after each kind of reset reads STATUS. A core reset
+    // leaves the APB registers, so IRQ is whatever was pending before it.
+    for (int eighth = 0; eighth < 8; eighth++) begin
+      id = eighth[0] ? degenerate : plain;
+      mask = eighth[1] ? CORE_RESET : DONE;
+      reg_write(ADDR_INT_ENABLE, mask);
+      if (eighth[2]) report_events(id);
+      pending = eighth[2] ? case_status[id] : 32'h0;
+      apb_idle(8);
+      expect_irq((pending & mask) != 0);
+
+      note($sformatf("core reset at eighth %0d, INT_STATUS %h, INT_ENABLE %h", eighth, pending, mask));
+      core_reset(8, eighth);
+      reg_read(ADDR_STATUS, data);
+      if (data !== (((pending & mask) != 0) ? IRQ_PENDING : 32'h0)) begin
+        fail($sformatf("STATUS %h in the first access after a core reset", data));
+      end
+      poll_status(12);
+      reg_expect(ADDR_INT_STATUS, pending | CORE_RESET);
+      expect_irq(((pending | CORE_RESET) & mask) != 0);
+
+      note($sformatf("APB reset at eighth %0d, INT_STATUS %h, INT_ENABLE %h", eighth, pending | CORE_RESET, mask));
+      apb_reset(4 + eighth % 3, eighth);
+      reg_expect(ADDR_STATUS, 32'h0);
+      poll_status(4);
+      reg_expect(ADDR_INT_STATUS, 32'h0);
+      reg_expect(ADDR_INT_ENABLE, 32'h0);
+      reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
+      poll_status(4);
+      expect_irq(1'b0);
+
+      if (eighth % 4 == 3) begin
+        note($sformatf("both resets at eighth %0d", eighth));
+        reg_write(ADDR_INT_STATUS, ALL_EVENTS);
+        report_events(plain);
+        expect_irq(1'b1);
+        both_resets(8, eighth);
+        reg_expect(ADDR_STATUS, 32'h0);
+        poll_status(8);
+        check_reset_registers();
+        reg_write(ADDR_INT_ENABLE, ALL_EVENTS);
+        expect_irq(1'b0);
+      end
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
@@ -1973,6 +2328,7 @@ module serpens_csi_tb;
       "reset_min":      run_reset_min();
       "reset_offsets":  run_reset_offsets();
       "cfg_copy":       run_cfg_copy();
+      "status_irq":     run_status_irq();
       default:          fail({"unknown test ", test_name});
     endcase
 
