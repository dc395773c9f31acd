// Row accumulator with a four-slot adder loop, an output buffer and a merge tree.
module bugle_row_accumulator (
  input  logic              clk,
  input  logic              rst,
  input  bugle_pkg::token_t in_token,
  input  logic [31:0]       head_sum,
  input  logic              head_present,
  input  logic [31:0]       tail_sum,
  input  logic              tail_present,
  input  logic              ends_row,
  output logic              result_valid,
  output logic [63:0]       result_data
);

  localparam int LOOP_STAGES = 4;
  localparam int LAST = LOOP_STAGES - 1;
  localparam int SLOTS = 4;
  localparam int MERGE_STAGES = 3;
  localparam int RESULT_STAGES = 2 * MERGE_STAGES;

  typedef logic [SLOTS-1:0][31:0] slot_sums_t;

  // TOKEN DECODE
  logic row_open;          // the open row has tokens and no end yet
  logic head_token;
  logic tail_token;
  logic close_token;
  logic row_ends;
  logic advance;

  assign head_token = in_token.valid & ~in_token.close & head_present;
  assign tail_token = head_token & ends_row & tail_present;
  assign close_token = in_token.valid & in_token.close;
  assign row_ends = (head_token & ends_row) | (close_token & row_open);

  // The loop holds still while a row is open and no token arrives. Every token
  // then meets its own slot's partial sum however the tokens are spaced.
  assign advance = in_token.valid | ~row_open;

  // OPEN ROW
  logic [1:0] row_tag;     // tag of the open row, or of the next row to open
  logic [1:0] token_count; // tokens of the open row so far, modulo 4
  logic [31:0] open_row;
  logic [31:0] next_row;

  assign next_row = in_token.row + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
      row_tag <= 2'd0;
      token_count <= 2'd0;
    end else if (row_ends) begin
      row_open <= tail_token;
      row_tag <= row_tag + 2'd1;
      token_count <= {1'b0, tail_token};
    end else if (head_token) begin
      row_open <= 1'b1;
      token_count <= token_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_token) begin
      open_row <= next_row;
    end else if (head_token) begin
      open_row <= in_token.row;
    end
  end

  // INPUT BUFFER
  // A tail opens the next row as its token 0 and rides here beside the loop
  // until that row's token 4 takes it as the partial sum of slot 0.
  logic [31:0] buffer_sum [LOOP_STAGES];
  logic [LOOP_STAGES-1:0] buffer_present;
  logic [LOOP_STAGES-1:0] buffer_open;
  logic [LAST:1] buffer_open_q;
  logic [1:0] buffer_tag [LOOP_STAGES];

  // Stage 0 of the open flags equals the tail token's present flag.
  assign buffer_open = {buffer_open_q, buffer_present[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_present <= '0;
      buffer_open_q <= '0;
      for (int stage = 0; stage < LOOP_STAGES; stage++) begin
        buffer_tag[stage] <= 2'd0;
      end
    end else if (advance) begin
      buffer_present <= {buffer_present[LAST-1:0], tail_token};
      buffer_open_q <= buffer_open[LAST-1:0] & ~{LAST{row_ends}};
      buffer_tag[0] <= row_tag + 2'd1;
      for (int stage = 1; stage < LOOP_STAGES; stage++) begin
        buffer_tag[stage] <= buffer_tag[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_token) begin
      buffer_sum[0] <= tail_sum;
    end
    for (int stage = 1; stage < LOOP_STAGES; stage++) begin
      if (advance && buffer_present[stage - 1]) begin
        buffer_sum[stage] <= buffer_sum[stage - 1];
      end
    end
  end

  // ADDER LOOP
  logic [31:0] loop_sum;
  logic loop_present;
  logic [LOOP_STAGES-1:0] loop_open;
  logic [1:0] loop_tag [LOOP_STAGES];
  logic [LOOP_STAGES-1:0][1:0] loop_slot;
  logic [31:0] feedback_sum;
  logic feedback_present;

  // Both selects come from registers and are never set together, which keeps
  // the feedback to one AND-OR level in front of the adder.
  assign feedback_sum = ({32{loop_open[LAST]}} & loop_sum) | ({32{buffer_open[LAST]}} & buffer_sum[LAST]);
  assign feedback_present = loop_open[LAST] | buffer_open[LAST];

  bugle_fp_add #(.STAGES(LOOP_STAGES)) u_loop_add (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .in_a(feedback_sum),
    .in_a_present(feedback_present),
    .in_b(head_sum),
    .in_b_present(head_token),
    .out_sum(loop_sum),
    .out_present(loop_present)
  );

  // When a row ends, every element it still has in the loop leaves the open
  // state and goes to the output buffer as it reaches the exit.
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_open <= '0;
      for (int stage = 0; stage < LOOP_STAGES; stage++) begin
        loop_tag[stage] <= 2'd0;
        loop_slot[stage] <= 2'd0;
      end
    end else if (advance) begin
      loop_open <= {loop_open[LAST-1:0] & ~{LAST{row_ends}}, head_token & ~ends_row};
      loop_tag[0] <= row_tag;
      loop_slot[0] <= token_count;
      for (int stage = 1; stage < LOOP_STAGES; stage++) begin
        loop_tag[stage] <= loop_tag[stage - 1];
        loop_slot[stage] <= loop_slot[stage - 1];
      end
    end
  end

  // LOOP EXIT
  logic loop_final;
  logic buffer_final;

  assign loop_final = loop_present & ~loop_open[LAST];
  assign buffer_final = buffer_present[LAST] & ~buffer_open[LAST];

  // OUTPUT BUFFER
  // Position p holds the row that ended p advances ago. An entry gathers the
  // final elements of its row as they leave the loop and reaches the merge
  // register with the last of them, four advances after its row ended.
  logic [LAST:0] collect_valid;
  logic [LAST:0][1:0] collect_tag;
  logic [LAST:0][31:0] collect_row;
  slot_sums_t [LAST:1] collect_sum;
  logic [LAST:1][SLOTS-1:0] collect_present;

  slot_sums_t [LAST:0] held_sum;
  logic [LAST:0][SLOTS-1:0] held_present;
  slot_sums_t [LAST:0] taken_sum;
  logic [LAST:0][SLOTS-1:0] taken_present;
  logic [LAST:0] loop_hit;
  logic [LAST:0] buffer_hit;

  assign held_sum = {collect_sum, slot_sums_t'(0)};
  assign held_present = {collect_present, {SLOTS{1'b0}}};

  for (genvar position = 0; position < LOOP_STAGES; position++) begin : g_take
    assign loop_hit[position] = loop_final & collect_valid[position] & (collect_tag[position] == loop_tag[LAST]);
    assign buffer_hit[position] = buffer_final & collect_valid[position] & (collect_tag[position] == buffer_tag[LAST]);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic loop_write;
      logic buffer_write;

      assign loop_write = loop_hit[position] & (loop_slot[LAST] == 2'(slot));
      assign buffer_write = buffer_hit[position] & (slot == 0);
      assign taken_sum[position][slot] = loop_write ? loop_sum : (buffer_write ? buffer_sum[LAST] : held_sum[position][slot]);
      assign taken_present[position][slot] = loop_write | buffer_write | held_present[position][slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_valid <= '0;
      collect_tag <= '0;
      collect_present <= '0;
    end else if (advance) begin
      collect_valid <= {collect_valid[LAST-1:0], row_ends};
      collect_tag <= {collect_tag[LAST-1:0], row_tag};
      collect_present <= taken_present[LAST-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (row_ends) begin
      collect_row[0] <= in_token.close ? open_row : in_token.row;
    end
    for (int position = 1; position < LOOP_STAGES; position++) begin
      if (advance && collect_valid[position - 1]) begin
        collect_row[position] <= collect_row[position - 1];
        collect_sum[position] <= taken_sum[position - 1];
      end
    end
  end

  // MERGE REGISTER
  logic merge_take;
  logic merge_valid;
  logic [31:0] merge_row;
  slot_sums_t merge_sum;
  logic [SLOTS-1:0] merge_present;

  assign merge_take = advance & collect_valid[LAST];

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_present <= '0;
    end else begin
      merge_valid <= merge_take;
      merge_present <= merge_take ? taken_present[LAST] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_take) begin
      merge_row <= collect_row[LAST];
      merge_sum <= taken_sum[LAST];
    end
  end

  // MERGE TREE
  logic [31:0] low_sum;
  logic low_present;
  logic [31:0] high_sum;
  logic high_present;
  logic [31:0] final_sum;
  logic final_present;

  bugle_fp_add #(.STAGES(MERGE_STAGES)) u_merge_low (
    .clk(clk),
    .rst(rst),
    .advance(1'b1),
    .in_a(merge_sum[0]),
    .in_a_present(merge_present[0]),
    .in_b(merge_sum[1]),
    .in_b_present(merge_present[1]),
    .out_sum(low_sum),
    .out_present(low_present)
  );

  bugle_fp_add #(.STAGES(MERGE_STAGES)) u_merge_high (
    .clk(clk),
    .rst(rst),
    .advance(1'b1),
    .in_a(merge_sum[2]),
    .in_a_present(merge_present[2]),
    .in_b(merge_sum[3]),
    .in_b_present(merge_present[3]),
    .out_sum(high_sum),
    .out_present(high_present)
  );

  bugle_fp_add #(.STAGES(MERGE_STAGES)) u_merge_final (
    .clk(clk),
    .rst(rst),
    .advance(1'b1),
    .in_a(low_sum),
    .in_a_present(low_present),
    .in_b(high_sum),
    .in_b_present(high_present),
    .out_sum(final_sum),
    .out_present(final_present)
  );

  // ROW INDEX PIPELINE
  logic [RESULT_STAGES-1:0] result_pending;
  logic [31:0] result_row [RESULT_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= '0;
    end else begin
      result_pending <= {result_pending[RESULT_STAGES-2:0], merge_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      result_row[0] <= merge_row;
    end
    for (int stage = 1; stage < RESULT_STAGES; stage++) begin
      if (result_pending[stage - 1]) begin
        result_row[stage] <= result_row[stage - 1];
      end
    end
  end

  assign result_valid = result_pending[RESULT_STAGES-1];
  assign result_data = {result_row[RESULT_STAGES-1], final_sum};

  // ASSERTIONS
  // Immediate assertions on the clock edge, because Icarus has no concurrent ones.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(in_token.valid && !in_token.close && !head_present));
      assert (!(advance && loop_final && !(|loop_hit)));
      assert (!(advance && buffer_final && !(|buffer_hit)));
      assert ((loop_hit & buffer_hit) == '0);
      assert (final_present == result_valid);
    end
  end

endmodule
