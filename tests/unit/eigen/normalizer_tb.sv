// Directed test of eigen_normalizer on the normalizer vectors of the test cases
module normalizer_tb;

  localparam int LINES = 4096;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic              load;
  logic [15:0][34:0] word;
  logic [15:0][15:0] result;
  logic [5:0]        lead;
  logic              zero;

  eigen_normalizer dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .load(load),
    .word(word),
    .result(result),
    .lead(lead),
    .zero(zero)
  );

  // one line: w[15] .. w[0] (40 bits), v[15] .. v[0] (16 bits), sh (8 bits), zero (4 bits)
  logic [907:0] lines [LINES];
  string        vector_file;
  int           count;
  int           errors;
  int           sign_errors;
  int           failed;
  int           previous_errors;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/normalizer.hex";
    end
    // all ones marks the end, also in a two-state simulator
    for (int i = 0; i < LINES; i++) begin
      lines[i] = '1;
    end
    $readmemh(vector_file, lines);
    count = 0;
    while (count < LINES && lines[count] !== '1 && !$isunknown(lines[count])) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
    errors = 0;
    sign_errors = 0;
    failed = 0;
    rst = 1'b1;
    load = 1'b0;
    word = '0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    for (int n = 0; n < count; n++) begin
      logic [39:0]        w;
      logic signed [15:0] expect_v;
      logic signed [7:0]  expect_sh;
      logic               expect_zero;
      for (int i = 0; i < 16; i++) begin
        w = lines[n][268 + 40 * i +: 40];
        if (w[39:34] != {6{w[34]}}) begin
          $fatal(1, "line %0d: component %0d beyond 35 bits", n, i);
        end
        word[i] = w[34:0];
      end
      previous_errors = errors + sign_errors;
      expect_sh = lines[n][11:4];
      expect_zero = lines[n][0];
      load = 1'b1;
      @(posedge clk);
      #1;
      load = 1'b0;
      if (zero !== expect_zero || 8'(lead) - 8'd13 !== expect_sh) begin
        errors++;
        $display("line %0d: zero %b shift %0d, expected %b %0d", n, zero, 8'(lead) - 8'd13, expect_zero,
                 expect_sh);
      end
      for (int i = 0; i < 16; i++) begin
        expect_v = lines[n][12 + 16 * i +: 16];
        if (result[i] !== expect_v) begin
          errors++;
          $display("line %0d: component %0d is %0d, expected %0d", n, i, signed'(result[i]), expect_v);
        end
        assert ((signed'(result[i]) >= 0 || word[i][34]) && (signed'(result[i]) <= 0 || !word[i][34]))
        else sign_errors++;
      end
      if (errors + sign_errors != previous_errors) begin
        failed++;
      end
      @(posedge clk);
      #1;
    end

    $display("normalizer: %0d vectors, %0d mismatches, %0d sign changes", count, errors, sign_errors);
    if (errors != 0 || sign_errors != 0) begin
      $error("normalizer: %0d mismatches, %0d sign changes", errors, sign_errors);
    end
    $display("%0d passed, %0d failed", count - failed, failed);
    $finish;
  end

endmodule
