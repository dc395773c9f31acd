// Lane field extractor, from the issued group to the raw delta and value fields of each lane.
module bugle_field_extractor
  import bugle_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic issue_valid,
  input  logic issue_close,
  input  logic [8*GROUP_BYTES-1:0] issue_bytes,
  input  logic [31:0] issue_row,
  input  logic issue_row_start,
  input  logic issue_mode,
  input  logic [7:0] issue_base,
  input  logic [3:0] issue_exp_width,
  input  logic [4:0] issue_man_width,
  input  logic [15:0] issue_delta_widths,

  output token_t field_token,
  output logic field_row_start,
  output logic [LANES-1:0][8:0] field_delta,
  output logic [LANES-1:0][31:0] field_value,
  output logic field_mode,
  output logic [7:0] field_base,
  output logic [3:0] field_exp_width,
  output logic [4:0] field_man_width
);

  localparam int DELTA_BITS = 9;
  localparam int VALUE_BITS = 32;
  localparam int FIELD_REACH = (DELTA_BITS + VALUE_BITS) * LANES;

  // GROUP HEADER
  logic [2:0] count;
  logic [LANES-1:0] row_end_flags;
  logic [2*LANES-1:0] width_codes;
  logic [FIELD_REACH-1:0] fields;

  assign count = issue_bytes[10:8];
  assign row_end_flags = issue_bytes[12 +: LANES];
  assign width_codes = issue_bytes[16 +: 2*LANES];
  assign fields = issue_bytes[24 +: FIELD_REACH];

  // LANE WIDTHS
  logic [LANES-1:0] in_count;
  logic [LANES-1:0] present;
  logic [LANES-1:0][3:0] delta_width;
  logic [LANES-1:0][3:0] counted_width;
  logic [5:0] value_width;

  for (genvar k = 0; k < LANES; k++) begin : g_width
    assign in_count[k] = count > 3'(k);
    assign present[k] = issue_valid & ~issue_close & in_count[k];
    assign delta_width[k] = issue_delta_widths[4*width_codes[2*k +: 2] +: 4];
    assign counted_width[k] = in_count[k] ? delta_width[k] : 4'd0;
  end

  assign value_width = issue_mode ? 6'd1 + 6'(issue_exp_width) + 6'(issue_man_width) : 6'd8;

  // FIELD OFFSETS
  // Delta offsets count every lane below, and value offsets count only the
  // deltas that are in the group, because the values follow the last delta.
  logic [LANES-1:0][5:0] delta_offset;
  logic [LANES-1:0][7:0] value_offset;

  for (genvar k = 0; k < LANES; k++) begin : g_offset
    logic [5:0] delta_sum;
    logic [7:0] value_sum;

    always_comb begin
      delta_sum = 6'd0;
      for (int j = 0; j < k; j++) begin
        delta_sum = delta_sum + 6'(delta_width[j]);
      end
    end

    always_comb begin
      value_sum = 8'(k) * 8'(value_width);
      for (int j = 0; j < LANES; j++) begin
        value_sum = value_sum + 8'(counted_width[j]);
      end
    end

    assign delta_offset[k] = delta_sum;
    assign value_offset[k] = value_sum;
  end

  // FIRST STAGE CONTROL
  logic valid_q;
  logic close_q;
  logic [LANES-1:0] present_q;
  logic [LANES-1:0] end_of_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      close_q <= 1'b0;
      present_q <= '0;
      end_of_row_q <= '0;
    end else begin
      valid_q <= issue_valid;
      close_q <= issue_close;
      present_q <= present;
      end_of_row_q <= row_end_flags & present;
    end
  end

  // FIRST STAGE BLOCK PARAMETERS
  logic [31:0] row_q;
  logic row_start_q;
  logic mode_q;
  logic [7:0] base_q;
  logic [3:0] exp_width_q;
  logic [4:0] man_width_q;

  always_ff @(posedge clk) begin
    row_q <= issue_row;
    row_start_q <= issue_row_start;
    mode_q <= issue_mode;
    base_q <= issue_base;
    exp_width_q <= issue_exp_width;
    man_width_q <= issue_man_width;
  end

  // FIELD BITS
  // The lane shift trees start from this register rather than from the
  // issue bus. Per-lane copies would be merged again by synthesis.
  logic [FIELD_REACH-1:0] fields_q;

  always_ff @(posedge clk) begin
    fields_q <= fields;
  end

  // LANE FIELDS
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int DELTA_REACH = DELTA_BITS * k;
    localparam int DELTA_SPAN = DELTA_REACH + DELTA_BITS;
    localparam int DELTA_SHIFT_BITS = DELTA_REACH < 2 ? 1 : DELTA_REACH < 16 ? 4 : DELTA_REACH < 32 ? 5 : 6;
    localparam int VALUE_REACH = DELTA_BITS * LANES + VALUE_BITS * k;
    localparam int VALUE_SPAN = VALUE_REACH + VALUE_BITS;
    localparam int VALUE_SHIFT_BITS = VALUE_REACH < 64 ? 6 : VALUE_REACH < 128 ? 7 : 8;

    logic [DELTA_SHIFT_BITS-1:0] delta_offset_q;
    logic [3:0] delta_width_q;
    logic [VALUE_SHIFT_BITS-1:0] value_offset_q;
    logic [5:0] value_width_q;

    always_ff @(posedge clk) begin
      delta_offset_q <= delta_offset[k][DELTA_SHIFT_BITS-1:0];
      delta_width_q <= present[k] ? delta_width[k] : 4'd0;
      value_offset_q <= value_offset[k][VALUE_SHIFT_BITS-1:0];
      value_width_q <= present[k] ? value_width : 6'd0;
    end

    // Shift by the top offset bit first, so each later stage only keeps the
    // bits that can still reach the field and the shift trees stay narrow.
    logic [DELTA_SPAN-1:0] delta_source;
    logic [DELTA_SPAN-1:0] delta_shifted;
    logic [VALUE_SPAN-1:0] value_source;
    logic [VALUE_SPAN-1:0] value_shifted;

    assign delta_source = fields_q[DELTA_SPAN-1:0];
    assign value_source = fields_q[VALUE_SPAN-1:0];

    always_comb begin
      delta_shifted = delta_source;
      for (int b = DELTA_SHIFT_BITS - 1; b >= 0; b--) begin
        if (delta_offset_q[b]) begin
          delta_shifted = delta_shifted >> (1 << b);
        end
      end
    end

    always_comb begin
      value_shifted = value_source;
      for (int b = VALUE_SHIFT_BITS - 1; b >= 0; b--) begin
        if (value_offset_q[b]) begin
          value_shifted = value_shifted >> (1 << b);
        end
      end
    end

    logic [DELTA_BITS-1:0] delta_mask;
    logic [VALUE_BITS-1:0] value_mask;

    assign delta_mask = ~({DELTA_BITS{1'b1}} << delta_width_q);
    assign value_mask = ~({VALUE_BITS{1'b1}} << value_width_q);

    always_ff @(posedge clk) begin
      field_delta[k] <= delta_shifted[DELTA_BITS-1:0] & delta_mask;
      field_value[k] <= value_shifted[VALUE_BITS-1:0] & value_mask;
    end
  end

  // OUTPUT CONTROL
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
    end else begin
      valid_out <= valid_q;
      close_out <= close_q;
      present_out <= present_q;
      end_of_row_out <= end_of_row_q;
    end
  end

  always_ff @(posedge clk) begin
    row_out <= row_q;
    field_row_start <= row_start_q;
    field_mode <= mode_q;
    field_base <= base_q;
    field_exp_width <= exp_width_q;
    field_man_width <= man_width_q;
  end

  assign field_token.valid = valid_out;
  assign field_token.close = close_out;
  assign field_token.row = row_out;
  assign field_token.present = present_out;
  assign field_token.end_of_row = end_of_row_out;

endmodule
