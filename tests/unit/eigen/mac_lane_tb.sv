// Random check of mac_lane against a behavioural product and accumulator
module mac_lane_tb;

  logic        clk;
  logic        rst;
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic        b_own;
  logic        b_conj;
  logic        acc_sel;
  logic [1:0]  acc_op;
  logic [65:0] prod;
  logic [79:0] acc_a;
  logic [79:0] acc_b;

  mac_lane dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .a_data(a_data),
    .b_data(b_data),
    .b_own(b_own),
    .b_conj(b_conj),
    .acc_sel(acc_sel),
    .acc_op(acc_op),
    .prod(prod),
    .acc_a(acc_a),
    .acc_b(acc_b)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  localparam int RANDOM = 20000;
  localparam int CORNERS = 13;
  localparam int COUNT = RANDOM + CORNERS * CORNERS * CORNERS * CORNERS * 4;

  logic [65:0] expect_prod [COUNT];
  logic [1:0]  expect_op [COUNT];
  logic        expect_sel [COUNT];
  logic [31:0] plan_a [COUNT];
  logic [31:0] plan_b [COUNT];
  logic        plan_own [COUNT];
  logic        plan_conj [COUNT];
  logic        plan_sel [COUNT];
  logic [1:0]  plan_op [COUNT];
  longint      model_a_re;
  longint      model_a_im;
  longint      model_b_re;
  longint      model_b_im;
  int          errors;
  longint      term_re;
  longint      term_im;

  localparam logic [15:0] CORNER [CORNERS] = '{16'h8000, 16'h8001, 16'hc000, 16'hffff, 16'h0000,
                                              16'h0001, 16'h0002, 16'h3fff, 16'h4000, 16'h7ffe,
                                              16'h7fff, 16'h5555, 16'haaaa};

  function automatic logic [15:0] pick();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  // every combination of corner values, then random operands
  task automatic make_plan();
    int n;
    n = 0;
    for (int ar = 0; ar < CORNERS; ar++) begin
      for (int ai = 0; ai < CORNERS; ai++) begin
        for (int br = 0; br < CORNERS; br++) begin
          for (int bi = 0; bi < CORNERS; bi++) begin
            for (int mode = 0; mode < 4; mode++) begin
              plan_a[n] = {CORNER[ai], CORNER[ar]};
              plan_b[n] = {CORNER[bi], CORNER[br]};
              plan_own[n] = mode[1];
              plan_conj[n] = mode[0];
              plan_sel[n] = 1'(n % 3);
              plan_op[n] = (n % 50 == 0) ? 2'd2 : 2'd1;
              n++;
            end
          end
        end
      end
    end
    while (n < COUNT) begin
      plan_a[n] = {pick(), pick()};
      plan_b[n] = {pick(), pick()};
      plan_own[n] = 1'($urandom);
      plan_conj[n] = 1'($urandom);
      plan_sel[n] = 1'($urandom);
      plan_op[n] = (n % 50 == 0) ? 2'd2 : 2'($urandom_range(0, 3));
      n++;
    end
  endtask

  function automatic logic [65:0] reference(logic [31:0] a, logic [31:0] b, logic own, logic conj);
    longint ar;
    longint ai;
    longint br;
    longint bi;
    logic [32:0] re;
    logic [32:0] im;
    logic [65:0] result;
    ar = longint'(signed'(a[15:0]));
    ai = longint'(signed'(a[31:16]));
    br = own ? ar : longint'(signed'(b[15:0]));
    bi = own ? ai : longint'(signed'(b[31:16]));
    if (conj) begin
      re = 33'(ar * br + ai * bi);
      im = 33'(ai * br - ar * bi);
    end else begin
      re = 33'(ar * br - ai * bi);
      im = 33'(ar * bi + ai * br);
    end
    result = {im, re};
    return result;
  endfunction

  initial begin
    errors = 0;
    make_plan();
    model_a_re = 0;
    model_a_im = 0;
    model_b_re = 0;
    model_b_im = 0;
    rst = 1'b1;
    a_data = '0;
    b_data = '0;
    b_own = 1'b0;
    b_conj = 1'b0;
    acc_sel = 1'b0;
    acc_op = 2'd0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int t = 0; t < COUNT + 3; t++) begin
      @(posedge clk);
      #1;

      // product of cycle t-2 is on prod now, accumulators show cycle t-3
      if (t >= 2 && t - 2 < COUNT) begin
        if (prod !== expect_prod[t-2]) begin
          errors++;
          $display("prod mismatch at %0d: %h expected %h", t - 2, prod, expect_prod[t-2]);
        end
      end
      if (t >= 3 && t - 3 < COUNT) begin
        term_re = longint'(signed'(expect_prod[t-3][32:0]));
        term_im = longint'(signed'(expect_prod[t-3][65:33]));
        if (expect_op[t-3] == 2'd1 || expect_op[t-3] == 2'd2) begin
          if (expect_sel[t-3]) begin
            model_b_re = (expect_op[t-3] == 2'd2) ? term_re : model_b_re + term_re;
            model_b_im = (expect_op[t-3] == 2'd2) ? term_im : model_b_im + term_im;
          end else begin
            model_a_re = (expect_op[t-3] == 2'd2) ? term_re : model_a_re + term_re;
            model_a_im = (expect_op[t-3] == 2'd2) ? term_im : model_a_im + term_im;
          end
        end
        if (acc_a !== {model_a_im[39:0], model_a_re[39:0]} || acc_b !== {model_b_im[39:0], model_b_re[39:0]}) begin
          errors++;
          $display("accumulator mismatch at %0d", t - 3);
        end
      end

      // operands of cycle t
      if (t < COUNT) begin
        a_data = plan_a[t];
        b_data = plan_b[t];
        b_own = plan_own[t];
        b_conj = plan_conj[t];
        acc_sel = plan_sel[t];
        acc_op = plan_op[t];
        expect_prod[t] = reference(a_data, b_data, b_own, b_conj);
        expect_op[t] = acc_op;
        expect_sel[t] = acc_sel;
      end else begin
        acc_op = 2'd0;
      end
    end
    if (errors != 0) begin
      $error("mac_lane: %0d mismatches", errors);
    end
    $display("mac_lane: %0d cycles checked, %0d mismatches", COUNT, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    $finish;
  end

endmodule
