// Checks that the core's clock gates close once their phases are done, bound into csi_ctrl
`timescale 1ns/1ps

module gate_idle_probe
  import gate_probe_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic [4:0] phase_start,
  input logic [4:0] phase_done,
  input logic [9:0] gate
);

  localparam int PHASES = 5;
  localparam int GATES = 10;

  // A phase's window loads LINGER at the edge that takes its done pulse and
  // counts down, and the enable register takes the same next value as the
  // window. An enable is therefore open for exactly LINGER cycles after the
  // done cycle. We allow two cycles more, so that one further register stage
  // on the enables does not fail the check, and call anything longer stuck.
  localparam int LINGER = 8;
  localparam int CLOSE_LIMIT = LINGER + 2;

  // phases served by each gate, bits {QUANTIZE, EIGEN, COVARIANCE, SELECT, INGEST}
  localparam logic [PHASES-1:0] SERVES [GATES] = '{
    5'b00101,  // ingress
    5'b00011,  // energy
    5'b00010,  // select
    5'b00100,  // cov
    5'b01000,  // eigen
    5'b11000,  // quant
    5'b10000,  // packer
    5'b01101,  // lanes
    5'b01100,  // cov_banks
    5'b11000   // coef_bank
  };

  function automatic string gate_name(int index);
    case (index)
      0: return "gate_ingress";
      1: return "gate_energy";
      2: return "gate_select";
      3: return "gate_cov";
      4: return "gate_eigen";
      5: return "gate_quant";
      6: return "gate_packer";
      7: return "gate_lanes";
      8: return "gate_cov_banks";
      default: return "gate_coef_bank";
    endcase
  endfunction

  function automatic string phase_names(logic [PHASES-1:0] phases);
    string names;
    string known_names [PHASES] = '{"INGEST", "SELECT", "COVARIANCE", "EIGEN", "QUANTIZE"};
    names = "";
    for (int p = 0; p < PHASES; p++) begin
      if (phases[p]) names = {names, names == "" ? "" : " and ", known_names[p]};
    end
    return names == "" ? "the core reset" : names;
  endfunction

  logic [PHASES-1:0] running;
  logic [PHASES-1:0] finished [GATES];
  logic [GATES-1:0]  open_last;
  bit   [GATES-1:0]  reported;
  int                since_done [GATES];
  int                closings [GATES];
  int                longest [GATES];
  int                idle_cycles;
  int                idle_spans;
  int                idle_longest;
  int                violations;
  bit                known;
  bit                rst_last;

  initial begin
    running = '0;
    open_last = '1;
    reported = '0;
    foreach (since_done[g]) begin
      since_done[g] = 0;
      finished[g] = '0;
      closings[g] = 0;
      longest[g] = 0;
    end
    idle_cycles = 0;
    idle_spans = 0;
    idle_longest = 0;
    violations = 0;
    known = 1'b0;
    rst_last = 1'b1;
    core_idle = 1'b0;
    core_reset = 1'b0;
  end

  // Sampled half a cycle after each edge, so that the enables show what that
  // edge did while the start and done pulses show what the next edge takes.
  // Phases are followed from their pulses alone, never from the windows that
  // are under test.
  initial forever begin
    @(negedge clk);
    if (!known) begin
      known = rst === 1'b1;
    end
    else if (rst !== 1'b0) begin
      running = '0;
      reported = '0;
      foreach (since_done[g]) begin
        since_done[g] = 0;
        finished[g] = '0;
      end
      idle_cycles = 0;
      open_last = '1;
      rst_last = 1'b1;
    end
    else begin

      // every gate against the phases it serves
      for (int g = 0; g < GATES; g++) begin
        logic [PHASES-1:0] serving;
        bit                open;
        serving = running & SERVES[g];
        open = gate[g] !== 1'b0;
        if (serving == '0) since_done[g]++;

        if (open && !open_last[g] && serving == '0) begin
          violations++;
          $error("%s opened with no start of %s, %0d cycles after %s finished",
                 gate_name(g), phase_names(SERVES[g]), since_done[g], phase_names(finished[g]));
        end

        if (!open && open_last[g] && !rst_last) begin
          closings[g]++;
          if (serving != '0) begin
            violations++;
            $error("%s closed while %s runs", gate_name(g), phase_names(serving));
          end
          else if (since_done[g] - 1 > longest[g]) longest[g] = since_done[g] - 1;
        end

        if (open && serving == '0 && since_done[g] > CLOSE_LIMIT && !reported[g]) begin
          violations++;
          reported[g] = 1'b1;
          if (running == '0) begin
            $error("%s still open %0d cycles after %s finished, with the core idle",
                   gate_name(g), since_done[g], phase_names(finished[g]));
          end
          else begin
            $error("%s still open %0d cycles after %s finished, while %s runs",
                   gate_name(g), since_done[g], phase_names(finished[g]), phase_names(running));
          end
        end
        if (!open || serving != '0) reported[g] = 1'b0;

        open_last[g] = open;
      end

      // idle spans of the whole core
      if (running == '0) begin
        idle_cycles++;
        if (idle_cycles == CLOSE_LIMIT + 1) idle_spans++;
        if (idle_cycles > idle_longest) idle_longest = idle_cycles;
      end
      else idle_cycles = 0;

      rst_last = 1'b0;
    end

    // pulses that the next edge takes
    if (known && rst === 1'b0) begin
      if ($isunknown(phase_start) || $isunknown(phase_done)) begin
        violations++;
        $error("phase pulses unknown: start %b, done %b", phase_start, phase_done);
      end
      for (int g = 0; g < GATES; g++) begin
        if ((phase_done & SERVES[g]) != '0) begin
          since_done[g] = 0;
          finished[g] = phase_done & SERVES[g];
        end
      end
      if (phase_done != '0) idle_cycles = 0;
      running = (running | phase_start) & ~phase_done;
    end

    // what clock_gate_probe holds every gate to
    core_reset = known && rst === 1'b1;
    core_idle = known && rst === 1'b0 && running == '0 && phase_start == '0 && idle_cycles > CLOSE_LIMIT;
  end

  final begin
    string counts;
    int    longest_all;
    counts = "";
    longest_all = 0;
    for (int g = 0; g < GATES; g++) begin
      counts = {counts, $sformatf(" %s=%0d", gate_name(g), closings[g])};
      if (longest[g] > longest_all) longest_all = longest[g];
      if (closings[g] == 0) $error("%s never closed after a phase", gate_name(g));
    end
    $display("gate_idle_probe: closings%s", counts);
    $display("gate_idle_probe: %0d idle spans of more than %0d cycles (longest %0d), open at most %0d cycles after done (limit %0d), %0d violations",
             idle_spans, CLOSE_LIMIT, idle_longest, longest_all, CLOSE_LIMIT, violations);
  end

endmodule

bind csi_ctrl gate_idle_probe u_gate_idle_probe (
  .clk         (clk),
  .rst         (rst),
  .phase_start (phase_start),
  .phase_done  (phase_done),
  .gate        ({gate_coef_bank, gate_cov_banks, gate_lanes, gate_packer, gate_quant,
                 gate_eigen, gate_cov, gate_select, gate_energy, gate_ingress})
);
