// Index decoder, turning the column deltas of a group into column indices.
module bugle_index_decoder
  import bugle_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  token_t field_token,
  input  logic field_row_start,
  input  logic [LANES-1:0][8:0] field_delta,

  output token_t column_token,
  output logic [LANES-1:0][8:0] column,
  output logic column_error
);

  localparam int SUM_BITS = 12;

  // CARRIED COLUMN
  // The carry is cleared when the last nonzero of a group ends its row, so the
  // next group restarts its columns even if its row start is not set.
  logic [8:0] carry_q;

  // PREFIX SUMS
  // Each lane drops the terms before its restart point ahead of the adder,
  // so one sum per lane covers every end-of-row position without a mux.
  logic [LANES-1:0] present;
  logic [LANES-1:0] row_ends;
  logic [LANES-1:0][SUM_BITS-1:0] wide_column;
  logic [LANES-1:0] overflow;

  assign present = field_token.present;
  assign row_ends = field_token.end_of_row;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic keep_carry;
    logic [LANES-1:0] keep_delta;
    logic [SUM_BITS-1:0] sum;

    always_comb begin
      keep_carry = ~field_row_start;
      for (int j = 0; j < k; j++) begin
        keep_carry = keep_carry & ~row_ends[j];
      end
    end

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        keep_delta[j] = j <= k;
        for (int i = 0; i < k; i++) begin
          if (i >= j) begin
            keep_delta[j] = keep_delta[j] & ~row_ends[i];
          end
        end
      end
    end

    always_comb begin
      sum = SUM_BITS'(carry_q & {9{keep_carry}});
      for (int j = 0; j <= k; j++) begin
        sum = sum + SUM_BITS'(field_delta[j] & {9{keep_delta[j]}});
      end
    end

    assign wide_column[k] = sum;
    assign overflow[k] = present[k] & (sum[SUM_BITS-1:9] != '0);

    always_ff @(posedge clk) begin
      column[k] <= sum[8:0];
    end
  end

  // CARRY UPDATE
  always_ff @(posedge clk) begin
    if (present[0]) begin
      carry_q <= row_ends[LANES-1] ? 9'd0 : wide_column[LANES-1][8:0];
    end
  end

  // TOKEN CONTROL
  logic valid_out;
  logic close_out;
  logic [LANES-1:0] present_out;
  logic [LANES-1:0] end_of_row_out;
  logic [31:0] row_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
      close_out <= 1'b0;
      present_out <= '0;
      end_of_row_out <= '0;
      column_error <= 1'b0;
    end else begin
      valid_out <= field_token.valid;
      close_out <= field_token.close;
      present_out <= field_token.present;
      end_of_row_out <= field_token.end_of_row;
      column_error <= |overflow;
    end
  end

  always_ff @(posedge clk) begin
    row_out <= field_token.row;
  end

  assign column_token.valid = valid_out;
  assign column_token.close = close_out;
  assign column_token.row = row_out;
  assign column_token.present = present_out;
  assign column_token.end_of_row = end_of_row_out;

  // CHECKS
  logic [LANES-1:0] extra_row_ends;

  assign extra_row_ends = row_ends & (row_ends - 1'b1);

  // An immediate assertion on the clock edge, because Icarus has no concurrent ones.
  always @(posedge clk) begin
    if (!rst) begin
      assert (extra_row_ends == '0);
    end
  end

endmodule
