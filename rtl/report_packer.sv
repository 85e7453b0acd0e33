// Report words for the UCI encoder
//
// The header word goes out as soon as the quantizer has the wideband fields,
// then one word a subband from the quantizer queue, the last one marked with
// rpt_last. A skid register behind the output register takes a word when
// rpt_ready falls, so the queue side only sees registered state and the
// output stays stable until it is taken.
module report_packer (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_timed,
  input  logic [3:0]            sel_group,
  input  logic [1:0]            cfg_rank,
  input  logic [4:0]            cfg_subbands,
  input  logic                  header_valid,
  input  logic [1:0][2:0]       strongest,
  input  logic [1:0][7:0][2:0]  wideband,
  input  logic                  word_valid,
  output logic                  word_ready,
  input  logic [1:0][7:0][2:0]  word_phase,
  input  logic [1:0][7:0]       word_amplitude,
  output logic                  rpt_valid,
  output logic [63:0]           rpt_data,
  output logic                  rpt_last,
  input  logic                  rpt_ready,
  output logic                  report_done
);

  // header layout
  logic [63:0] header_word;

  always_comb begin
    header_word = '0;
    header_word[3:0] = sel_group;
    header_word[4] = cfg_rank == 2'd2;
    header_word[9:5] = cfg_subbands;
    header_word[12:10] = strongest[0];
    header_word[15:13] = strongest[1];
    for (int i = 0; i < 8; i++) begin
      header_word[16+3*i +: 3] = wideband[0][i];
      header_word[40+3*i +: 3] = wideband[1][i];
    end
  end

  // subband layout
  logic [63:0] subband_word;

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int i = 0; i < 8; i++) begin
        subband_word[32*layer+4*i +: 3] = word_phase[layer][i];
        subband_word[32*layer+4*i+3] = word_amplitude[layer][i];
      end
    end
  end

  // word source
  logic        output_valid;
  logic [63:0] output_data;
  logic        output_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        header_pending;
  logic [4:0]  words_left;
  logic        space;
  logic        push_header;
  logic        push_word;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;

  assign space = !skid_valid;
  assign push_header = header_pending && space;
  assign word_ready = space && !header_pending && words_left != '0;
  assign push_word = word_valid && word_ready;
  assign push = push_header || push_word;
  assign push_data = push_header ? header_word : subband_word;
  assign push_last = push_word && words_left == 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
      words_left <= '0;
    end else begin
      if (header_valid) begin
        header_pending <= 1'b1;
      end else if (push_header) begin
        header_pending <= 1'b0;
      end
      if (push_header) begin
        words_left <= cfg_subbands;
      end else if (push_word) begin
        words_left <= words_left - 5'd1;
      end
    end
  end

  // output and skid registers
  logic        take;


  assign take = output_valid && rpt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      output_data <= '0;
      output_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      report_done <= 1'b0;
    end else begin
      report_done <= take && output_last;
      if (take && skid_valid) begin
        output_data <= skid_data;
        output_last <= skid_last;
        skid_valid <= 1'b0;
      end else if (push && (take || !output_valid)) begin
        output_valid <= 1'b1;
        output_data <= push_data;
        output_last <= push_last;
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_data <= push_data;
        skid_last <= push_last;
      end else if (take) begin
        output_valid <= 1'b0;
      end
    end
  end

  assign rpt_valid = output_valid && !rst_timed;
  assign rpt_data = output_data;
  assign rpt_last = output_last;

endmodule
