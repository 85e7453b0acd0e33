// Stand-in for the datapath units, each phase on its own gated clock
module phase_standin (
  input  logic       clk_ingress,
  input  logic       clk_select,
  input  logic       clk_cov,
  input  logic       clk_eigen,
  input  logic       clk_packer,
  input  logic       rst,

  input  logic       ingest_start,
  input  logic       select_start,
  input  logic       cov_start,
  input  logic       eigen_start,
  input  logic       quant_start,
  output logic       ingest_done,
  output logic       select_done,
  output logic       cov_done,
  output logic       eigen_done,
  output logic       report_done,

  input  logic [4:0] cfg_subbands,
  input  logic [1:0] cfg_rank,

  // vectors to emit: zero flags, and layer 2 even for a rank-1 report
  input  logic       zero_layer1,
  input  logic       zero_layer2,
  input  logic       extra_layer2,
  input  logic [7:0] phase_length,

  output logic       vec_valid,
  output logic       vec_layer,
  output logic       vec_zero
);

  // fixed-length phases
  logic [7:0] ingest_count;
  logic [7:0] select_count;
  logic [7:0] cov_count;
  logic [7:0] quant_count;
  logic       ingest_run;
  logic       select_run;
  logic       cov_run;
  logic       quant_run;

  always_ff @(posedge clk_ingress) begin
    if (rst) begin
      ingest_run <= 1'b0;
      ingest_count <= 8'd0;
      ingest_done <= 1'b0;
    end else begin
      ingest_done <= 1'b0;
      if (ingest_start) begin
        ingest_run <= 1'b1;
        ingest_count <= phase_length;
      end else if (ingest_run && ingest_count == 8'd0) begin
        ingest_run <= 1'b0;
        ingest_done <= 1'b1;
      end else if (ingest_run) begin
        ingest_count <= ingest_count - 8'd1;
      end
    end
  end

  always_ff @(posedge clk_select) begin
    if (rst) begin
      select_run <= 1'b0;
      select_count <= 8'd0;
      select_done <= 1'b0;
    end else begin
      select_done <= 1'b0;
      if (select_start) begin
        select_run <= 1'b1;
        select_count <= 8'd3;
      end else if (select_run && select_count == 8'd0) begin
        select_run <= 1'b0;
        select_done <= 1'b1;
      end else if (select_run) begin
        select_count <= select_count - 8'd1;
      end
    end
  end

  always_ff @(posedge clk_cov) begin
    if (rst) begin
      cov_run <= 1'b0;
      cov_count <= 8'd0;
      cov_done <= 1'b0;
    end else begin
      cov_done <= 1'b0;
      if (cov_start) begin
        cov_run <= 1'b1;
        cov_count <= phase_length;
      end else if (cov_run && cov_count == 8'd0) begin
        cov_run <= 1'b0;
        cov_done <= 1'b1;
      end else if (cov_run) begin
        cov_count <= cov_count - 8'd1;
      end
    end
  end

  // eigen phase: one vector a cycle, layers of a subband in turn
  logic       eigen_run;
  logic [4:0] eigen_subband;
  logic       eigen_layer;

  always_ff @(posedge clk_eigen) begin
    if (rst) begin
      eigen_run <= 1'b0;
      eigen_subband <= 5'd0;
      eigen_layer <= 1'b0;
      eigen_done <= 1'b0;
      vec_valid <= 1'b0;
      vec_layer <= 1'b0;
      vec_zero <= 1'b0;
    end else begin
      eigen_done <= 1'b0;
      vec_valid <= 1'b0;
      if (eigen_start) begin
        eigen_run <= 1'b1;
        eigen_subband <= 5'd0;
        eigen_layer <= 1'b0;
      end else if (eigen_run) begin
        vec_valid <= 1'b1;
        vec_layer <= eigen_layer;
        vec_zero <= eigen_layer ? zero_layer2 : (zero_layer1 && eigen_subband == cfg_subbands - 5'd1);
        if (!eigen_layer && (cfg_rank == 2'd2 || extra_layer2)) begin
          eigen_layer <= 1'b1;
        end else begin
          eigen_layer <= 1'b0;
          if (eigen_subband == cfg_subbands - 5'd1) begin
            eigen_run <= 1'b0;
            eigen_done <= 1'b1;
          end else begin
            eigen_subband <= eigen_subband + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_packer) begin
    if (rst) begin
      quant_run <= 1'b0;
      quant_count <= 8'd0;
      report_done <= 1'b0;
    end else begin
      report_done <= 1'b0;
      if (quant_start) begin
        quant_run <= 1'b1;
        quant_count <= phase_length;
      end else if (quant_run && quant_count == 8'd0) begin
        quant_run <= 1'b0;
        report_done <= 1'b1;
      end else if (quant_run) begin
        quant_count <= quant_count - 8'd1;
      end
    end
  end

endmodule
