// Pipelined FP32 adder with bypass of absent operands.
module bugle_fp_add #(parameter int STAGES = 3) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic [31:0] in_a,
  input  logic        in_a_present,
  input  logic [31:0] in_b,
  input  logic        in_b_present,
  output logic [31:0] out_sum,
  output logic        out_present
);

  // PIPELINE CUTS
  // The fourth stage is a register after the order step, so a loop can put
  // its operand select in front of the adder and keep the other stages as
  // they are in the three-stage form.
  localparam bit CUT_ORDER = (STAGES == 4);

  initial assert (STAGES == 3 || STAGES == 4);

  // BUNDLES
  typedef struct packed {
    logic present;
    logic nan;
    logic pass;                    // result is the larger operand as it stands
    logic sign;
    logic [7:0] exponent;
    logic [22:0] fraction;
    logic subtract;
    logic [23:0] addend;           // smaller significand, zero on pass
    logic [7:0] shift;
  } order_t;

  typedef struct packed {
    logic present;
    logic nan;
    logic pass;
    logic sign;
    logic [7:0] exponent;
    logic [22:0] fraction;
    logic subtract;
    logic [26:0] addend;           // aligned, sticky in bit 0
  } align_t;

  typedef struct packed {
    logic present;
    logic nan;
    logic pass;
    logic sign;
    logic [7:0] exponent;
    logic [27:0] sum;              // hidden bit at 26
    logic zero;
    logic [4:0] count;
  } count_t;

  order_t order_d;
  order_t order_q;
  align_t align_d;
  align_t align_q;
  count_t count_d;
  count_t count_q;

  // UNPACK AND ORDER
  logic a_zero;
  logic a_top;
  logic a_nan;
  logic a_inf;
  logic b_zero;
  logic b_top;
  logic b_nan;
  logic b_inf;
  logic both;
  logic both_zero;
  logic swap;
  logic [31:0] big;
  logic [22:0] little;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_zero = (in_a[30:23] == 8'd0);
  assign a_top = (in_a[30:23] == 8'hFF);
  assign a_nan = a_top & (|in_a[22:0]);
  assign a_inf = a_top & ~(|in_a[22:0]);
  assign b_zero = (in_b[30:23] == 8'd0);
  assign b_top = (in_b[30:23] == 8'hFF);
  assign b_nan = b_top & (|in_b[22:0]);
  assign b_inf = b_top & ~(|in_b[22:0]);
  assign both = in_a_present & in_b_present;
  assign both_zero = a_zero & b_zero;

  // A lone operand is always taken as the larger, so it passes bit for bit.
  assign swap = in_b_present & (~in_a_present | (in_b[30:0] > in_a[30:0]));
  assign big = swap ? in_b : in_a;
  assign little = swap ? in_a[22:0] : in_b[22:0];
  assign a_minus_b = in_a[30:23] - in_b[30:23];
  assign b_minus_a = in_b[30:23] - in_a[30:23];

  always_comb begin
    order_d.present = in_a_present | in_b_present;
    order_d.nan = both & (a_nan | b_nan | (a_inf & b_inf & (in_a[31] ^ in_b[31])));
    order_d.pass = ~both | a_zero | b_zero | a_top | b_top;
    order_d.sign = both & both_zero ? in_a[31] & in_b[31] : big[31];
    order_d.exponent = big[30:23];
    order_d.fraction = both & both_zero ? 23'd0 : big[22:0];
    order_d.subtract = in_a[31] ^ in_b[31];
    order_d.addend = {1'b1, little};
    order_d.shift = swap ? b_minus_a : a_minus_b;
    if (order_d.pass) begin
      order_d.subtract = 1'b0;
      order_d.addend = 24'd0;
    end
  end

  if (CUT_ORDER) begin : cut_order
    always_ff @(posedge clk) begin
      if (advance) order_q <= order_d;
      if (rst) order_q.present <= 1'b0;
    end
  end else begin : join_order
    assign order_q = order_d;
  end

  // ALIGN
  // The addend is copied to a plain vector because Icarus cannot index a
  // structure member with a loop variable.
  logic [23:0] addend;
  logic [26:0] shifted;
  logic [23:0] lost;

  assign addend = order_q.addend;
  assign shifted = {addend, 3'b000} >> order_q.shift;

  always_comb begin
    for (int position = 0; position < 24; position++) begin
      lost[position] = addend[position] & (order_q.shift > 8'(position + 3));
    end
  end

  always_comb begin
    align_d.present = order_q.present;
    align_d.nan = order_q.nan;
    align_d.pass = order_q.pass;
    align_d.sign = order_q.sign;
    align_d.exponent = order_q.exponent;
    align_d.fraction = order_q.fraction;
    align_d.subtract = order_q.subtract;
    align_d.addend = {shifted[26:1], shifted[0] | (|lost)};
  end

  always_ff @(posedge clk) begin
    if (advance) align_q <= align_d;
    if (rst) align_q.present <= 1'b0;
  end

  // ADD
  // The subtrahend is inverted and its carry in rides on a dummy low bit.
  logic [28:0] extended_big;
  logic [28:0] extended_addend;
  logic [28:0] extended_sum;

  assign extended_big = {2'b01, align_q.fraction, 3'b000, 1'b1};
  assign extended_addend = {{1'b0, align_q.addend} ^ {28{align_q.subtract}}, align_q.subtract};
  assign extended_sum = extended_big + extended_addend;

  // LEADING ZERO COUNT
  // Four ones below the sum cap the count at 28 and keep every node valid.
  logic [27:0] sum;
  logic [31:0] padded;
  logic node_valid [6][32];
  logic [4:0] node_count [6][32];

  assign sum = extended_sum[28:1];
  assign padded = {sum, 4'b1111};

  always_comb begin
    for (int node = 0; node < 32; node++) begin
      node_valid[0][node] = padded[node];
      node_count[0][node] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        node_valid[level][node] = 1'b0;
        node_count[level][node] = 5'd0;
      end
      for (int node = 0; node < (32 >> level); node++) begin
        node_valid[level][node] = node_valid[level - 1][2 * node + 1] | node_valid[level - 1][2 * node];
        if (node_valid[level - 1][2 * node + 1]) begin
          node_count[level][node] = node_count[level - 1][2 * node + 1];
        end else begin
          node_count[level][node] = node_count[level - 1][2 * node] | 5'(1 << (level - 1));
        end
      end
    end
  end

  always_comb begin
    count_d.present = align_q.present;
    count_d.nan = align_q.nan;
    count_d.pass = align_q.pass;
    count_d.sign = align_q.sign;
    count_d.exponent = align_q.exponent;
    count_d.sum = sum;
    count_d.zero = ~(|sum);
    count_d.count = node_count[5][0];
  end

  always_ff @(posedge clk) begin
    if (advance) count_q <= count_d;
    if (rst) count_q.present <= 1'b0;
  end

  // NORMALISE
  logic [27:0] normalised;
  logic signed [9:0] exponent;     // biased, unbounded
  logic [23:0] mantissa;
  logic guard;
  logic rest;

  assign normalised = count_q.sum << count_q.count;
  assign exponent = 10'(count_q.exponent) + 10'sd1 - 10'(count_q.count);
  assign mantissa = normalised[27:4];
  assign guard = normalised[3];
  assign rest = |normalised[2:0];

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
    if (count_q.nan) begin
      result = 32'h7FC0_0000;
    end else if (count_q.pass) begin
      result = {count_q.sign, exponent[7:0], mantissa[22:0]};
    end else if (count_q.zero) begin
      result = 32'd0;
    end else if (underflow) begin
      result = {count_q.sign, 31'd0};
    end else if (overflow) begin
      result = {count_q.sign, 8'hFF, 23'd0};
    end else begin
      result = {count_q.sign, exponent[7:0] + 8'(carry), rounded};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (advance) out_sum <= result;
  end

  always_ff @(posedge clk) begin
    if (rst) out_present <= 1'b0;
    else if (advance) out_present <= count_q.present;
  end

endmodule
