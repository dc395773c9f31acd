// Adder tree giving the head and tail segment sums of a group.
module bugle_reduce_tree (
  input  logic                                clk,
  input  logic                                rst,
  input  bugle_pkg::token_t                   in_token,
  input  logic [bugle_pkg::LANES-1:0][31:0]   in_product,
  output bugle_pkg::token_t                   out_token,
  output logic [31:0]                         head_sum,
  output logic                                head_present,
  output logic [31:0]                         tail_sum,
  output logic                                tail_present,
  output logic                                ends_row
);

  import bugle_pkg::*;

  localparam int TREE_STAGES = 7;   // operand register and two adders of three
  localparam int ADD_STAGES = 3;
  localparam int LAST = ADD_STAGES - 1;

  initial assert (LANES == 3 || LANES == 4);

  // OPERAND REGISTERS
  logic [LANES-1:0][31:0] operand_q;

  always_ff @(posedge clk) begin
    operand_q <= in_product;
  end

  // TOKEN DELAY
  // The valid bit has its own delay line because Icarus cannot write a member
  // of an array element that a loop variable selects.
  token_t [TREE_STAGES-1:0] token_q;
  logic [TREE_STAGES-1:0] valid_q;
  logic [TREE_STAGES-1:0] ends_row_q;

  always_ff @(posedge clk) begin
    token_q <= {token_q[TREE_STAGES-2:0], in_token};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      ends_row_q <= '0;
    end else begin
      valid_q <= {valid_q[TREE_STAGES-2:0], in_token.valid};
      ends_row_q <= {ends_row_q[TREE_STAGES-2:0], in_token.valid & ~in_token.close & (|in_token.end_of_row)};
    end
  end

  // LANE PRESENCE
  logic [LANES-1:0] lane_present;

  assign lane_present = token_q[0].present & {LANES{valid_q[0] & ~token_q[0].close}};

  // FIRST LEVEL
  logic [31:0] low_a;
  logic low_a_present;
  logic [31:0] low_b;
  logic low_b_present;
  logic [31:0] low_sum;
  logic low_present;
  logic [31:0] side_d;
  logic side_present_d;
  logic [31:0] side_q [ADD_STAGES];
  logic side_present_q [ADD_STAGES];

  bugle_fp_add #(.STAGES(ADD_STAGES)) u_low (
    .clk,
    .rst,
    .advance(1'b1),
    .in_a(low_a),
    .in_a_present(low_a_present),
    .in_b(low_b),
    .in_b_present(low_b_present),
    .out_sum(low_sum),
    .out_present(low_present)
  );

  always_ff @(posedge clk) begin
    side_q[0] <= side_d;
    side_present_q[0] <= side_present_d;
    for (int stage = 1; stage < ADD_STAGES; stage++) begin
      side_q[stage] <= side_q[stage - 1];
      side_present_q[stage] <= side_present_q[stage - 1];
    end
    if (rst) begin
      for (int stage = 0; stage < ADD_STAGES; stage++) begin
        side_present_q[stage] <= 1'b0;
      end
    end
  end

  // ROOT
  logic [31:0] root_a;
  logic root_a_present;
  logic [31:0] root_b;
  logic root_b_present;
  logic [31:0] root_sum;
  logic root_present;
  logic [31:0] pass_d;
  logic pass_present_d;
  logic [31:0] pass_q [ADD_STAGES];
  logic pass_present_q [ADD_STAGES];

  bugle_fp_add #(.STAGES(ADD_STAGES)) u_root (
    .clk,
    .rst,
    .advance(1'b1),
    .in_a(root_a),
    .in_a_present(root_a_present),
    .in_b(root_b),
    .in_b_present(root_b_present),
    .out_sum(root_sum),
    .out_present(root_present)
  );

  always_ff @(posedge clk) begin
    pass_q[0] <= pass_d;
    pass_present_q[0] <= pass_present_d;
    for (int stage = 1; stage < ADD_STAGES; stage++) begin
      pass_q[stage] <= pass_q[stage - 1];
      pass_present_q[stage] <= pass_present_q[stage - 1];
    end
    if (rst) begin
      for (int stage = 0; stage < ADD_STAGES; stage++) begin
        pass_present_q[stage] <= 1'b0;
      end
    end
  end

  // TREE SHAPE
  if (LANES == 4) begin : g_four
    // (p0 + p1) + (p2 + p3). A pair split by the row end adds nothing: its
    // left lane goes through the adder alone and its right lane waits beside
    // it as the side value.
    logic split_low;
    logic split_high;
    logic [31:0] high_sum;
    logic high_present;
    logic [1:0] root_end;

    assign split_low = token_q[0].end_of_row[0];
    assign split_high = token_q[0].end_of_row[2];

    assign low_a = operand_q[0];
    assign low_a_present = lane_present[0];
    assign low_b = operand_q[1];
    assign low_b_present = lane_present[1] & ~split_low;

    bugle_fp_add #(.STAGES(ADD_STAGES)) u_high (
      .clk,
      .rst,
      .advance(1'b1),
      .in_a(operand_q[2]),
      .in_a_present(lane_present[2]),
      .in_b(operand_q[3]),
      .in_b_present(lane_present[3] & ~split_high),
      .out_sum(high_sum),
      .out_present(high_present)
    );

    assign side_d = split_low ? operand_q[1] : operand_q[3];
    assign side_present_d = (split_low & lane_present[1]) | (split_high & lane_present[3]);

    // Row end after lane 0: head p0, tail p1 + (p2 + p3), so the root adds the tail.
    // Row end after lane 1: head p0 + p1 and tail p2 + p3 pass without an add.
    // Row end after lane 2: head (p0 + p1) + p2, tail p3.
    assign root_end = token_q[ADD_STAGES].end_of_row[1:0];
    assign root_a = root_end[0] ? side_q[LAST] : low_sum;
    assign root_a_present = root_end[0] ? side_present_q[LAST] : low_present;
    assign root_b = high_sum;
    assign root_b_present = high_present & ~root_end[1];

    always_comb begin
      if (root_end[0]) begin
        pass_d = low_sum;
        pass_present_d = low_present;
      end else if (root_end[1]) begin
        pass_d = high_sum;
        pass_present_d = high_present;
      end else begin
        pass_d = side_q[LAST];
        pass_present_d = side_present_q[LAST];
      end
    end
  end else begin : g_three
    // (p0 + p1) + p2. A row end after lane 0 moves p1 and p2 into the adder and
    // p0 to the side value, because the tail p1 + p2 is the only pair left to add.
    // The select is one mux level in front of the adder, as at the four-lane root.
    logic split_low;
    logic root_split;

    assign split_low = token_q[0].end_of_row[0];

    assign low_a = split_low ? operand_q[1] : operand_q[0];
    assign low_a_present = split_low ? lane_present[1] : lane_present[0];
    assign low_b = split_low ? operand_q[2] : operand_q[1];
    assign low_b_present = split_low ? lane_present[2] : lane_present[1];

    assign side_d = split_low ? operand_q[0] : operand_q[2];
    assign side_present_d = split_low ? lane_present[0] : lane_present[2];

    // Row end after lane 0: the root gives the tail p1 + p2 alone and p0 passes.
    // Row end after lane 1: the root gives the head p0 + p1 alone and p2 passes.
    // Otherwise the root adds p2 to the head.
    assign root_split = |token_q[ADD_STAGES].end_of_row[1:0];
    assign root_a = low_sum;
    assign root_a_present = low_present;
    assign root_b = side_q[LAST];
    assign root_b_present = side_present_q[LAST] & ~root_split;
    assign pass_d = side_q[LAST];
    assign pass_present_d = side_present_q[LAST] & root_split;
  end

  // OUTPUTS
  logic head_first;

  assign head_first = token_q[TREE_STAGES - 1].end_of_row[0];
  assign head_sum = head_first ? pass_q[LAST] : root_sum;
  assign head_present = head_first ? pass_present_q[LAST] : root_present;
  assign tail_sum = head_first ? root_sum : pass_q[LAST];
  assign tail_present = head_first ? root_present : pass_present_q[LAST];
  assign ends_row = ends_row_q[TREE_STAGES - 1];

  always_comb begin
    out_token = token_q[TREE_STAGES - 1];
    out_token.valid = valid_q[TREE_STAGES - 1];
  end

endmodule
