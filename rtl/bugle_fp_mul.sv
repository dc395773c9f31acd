// Three-stage FP32 multiplier with a carry-save significand tree.
module bugle_fp_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic        in_present,
  output logic [31:0] out_product,
  output logic        out_present
);

  // CARRY-SAVE COMPRESSION
  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second, input logic [47:0] third);
    logic [47:0] total;
    logic [47:0] carries;
    total = first ^ second ^ third;
    carries = (first & second) | (first & third) | (second & third);
    return {carries << 1, total};
  endfunction

  // UNPACK
  logic a_zero;
  logic a_top;
  logic a_nan;
  logic b_zero;
  logic b_top;
  logic b_nan;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign a_zero = (in_a[30:23] == 8'd0);
  assign a_top = (in_a[30:23] == 8'hFF);
  assign a_nan = a_top & (|in_a[22:0]);
  assign b_zero = (in_b[30:23] == 8'd0);
  assign b_top = (in_b[30:23] == 8'hFF);
  assign b_nan = b_top & (|in_b[22:0]);
  assign mantissa_a = {1'b1, in_a[22:0]};
  assign mantissa_b = {1'b1, in_b[22:0]};

  // PARTIAL PRODUCTS
  logic [47:0] rows [24];

  always_comb begin
    for (int row = 0; row < 24; row++) begin
      rows[row] = mantissa_b[row] ? (48'(mantissa_a) << row) : 48'd0;
    end
  end

  // TREE, 24 ROWS TO 4
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    for (int group = 0; group < 5; group++) begin
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[10] = level1[15];
    for (int group = 0; group < 3; group++) begin
      {level3[2 * group + 1], level3[2 * group]} = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
    for (int group = 0; group < 2; group++) begin
      {level4[2 * group + 1], level4[2 * group]} = compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int group = 0; group < 2; group++) begin
      {level5[2 * group + 1], level5[2 * group]} = compress(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
    end
  end

  // STAGE 1 REGISTERS
  logic [47:0] partial_q [4];
  logic present_1_q;
  logic sign_1_q;
  logic nan_1_q;
  logic inf_1_q;
  logic zero_1_q;
  logic signed [9:0] exponent_1_q;  // biased, unbounded

  // The rows are copied one by one because Icarus cannot assign a whole
  // unpacked array.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      partial_q[row] <= level5[row];
    end
    sign_1_q <= in_a[31] ^ in_b[31];
    nan_1_q <= a_nan | b_nan | (a_top & b_zero) | (a_zero & b_top);
    inf_1_q <= a_top | b_top;
    zero_1_q <= a_zero | b_zero;
    exponent_1_q <= 10'(in_a[30:23]) + 10'(in_b[30:23]) - 10'sd127;
  end

  always_ff @(posedge clk) begin
    if (rst) present_1_q <= 1'b0;
    else present_1_q <= in_present;
  end

  // TREE, 4 ROWS TO 2, AND FINAL ADD
  logic [47:0] level6 [3];
  logic [47:0] level7 [2];
  logic [47:0] product;

  always_comb begin
    {level6[1], level6[0]} = compress(partial_q[0], partial_q[1], partial_q[2]);
    level6[2] = partial_q[3];
    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  assign product = level7[0] + level7[1];

  // STAGE 2 REGISTERS
  logic [47:0] product_q;
  logic present_2_q;
  logic sign_2_q;
  logic nan_2_q;
  logic inf_2_q;
  logic zero_2_q;
  logic signed [9:0] exponent_2_q;

  always_ff @(posedge clk) begin
    product_q <= product;
    sign_2_q <= sign_1_q;
    nan_2_q <= nan_1_q;
    inf_2_q <= inf_1_q;
    zero_2_q <= zero_1_q;
    exponent_2_q <= exponent_1_q;
  end

  always_ff @(posedge clk) begin
    if (rst) present_2_q <= 1'b0;
    else present_2_q <= present_1_q;
  end

  // NORMALISE
  logic high;
  logic [23:0] mantissa;
  logic guard;
  logic rest;
  logic signed [9:0] exponent;

  assign high = product_q[47];
  assign mantissa = high ? product_q[47:24] : product_q[46:23];
  assign guard = high ? product_q[23] : product_q[22];
  assign rest = (|product_q[21:0]) | (high & product_q[22]);
  assign exponent = exponent_2_q + 10'(high);

  // ROUND
  // The increment is split into groups of six with kept group terms, because
  // synthesis otherwise folds the carry into one long ripple chain.
  (* keep *) logic [3:0] ones;
  (* keep *) logic [3:0] group_carry;
  logic round_up;
  logic carry;
  logic [22:0] rounded;

  assign round_up = guard & (rest | mantissa[0]);
  assign ones[0] = &mantissa[5:0];
  assign ones[1] = &mantissa[11:6];
  assign ones[2] = &mantissa[17:12];
  assign ones[3] = &mantissa[23:18];
  assign group_carry[0] = round_up;
  assign group_carry[1] = round_up & ones[0];
  assign group_carry[2] = round_up & ones[0] & ones[1];
  assign group_carry[3] = round_up & ones[0] & ones[1] & ones[2];
  assign carry = group_carry[3] & ones[3];
  assign rounded[5:0] = mantissa[5:0] + 6'(group_carry[0]);
  assign rounded[11:6] = mantissa[11:6] + 6'(group_carry[1]);
  assign rounded[17:12] = mantissa[17:12] + 6'(group_carry[2]);
  assign rounded[22:18] = mantissa[22:18] + 5'(group_carry[3]);

  // PACK
  logic overflow;
  logic underflow;
  logic [31:0] result;

  assign overflow = carry ? (exponent >= 10'sd254) : (exponent >= 10'sd255);
  assign underflow = carry ? (exponent <= -10'sd1) : (exponent <= 10'sd0);

  always_comb begin
    if (nan_2_q) begin
      result = 32'h7FC0_0000;
    end else if (inf_2_q | (overflow & ~zero_2_q)) begin
      result = {sign_2_q, 8'hFF, 23'd0};
    end else if (zero_2_q | underflow) begin
      result = {sign_2_q, 31'd0};
    end else begin
      result = {sign_2_q, exponent[7:0] + 8'(carry), rounded};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_product <= result;
  end

  always_ff @(posedge clk) begin
    if (rst) out_present <= 1'b0;
    else out_present <= present_2_q;
  end

endmodule
