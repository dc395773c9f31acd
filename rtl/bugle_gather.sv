// Gather of one lane, reading its x window and dictionary into the operand registers.
module bugle_gather
  import bugle_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,

  input  token_t column_token,
  input  logic [8:0] column,
  input  logic [7:0] value_address,
  input  logic [31:0] value_word,
  input  logic value_mode,

  input  logic write_dictionary,
  input  logic write_window,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,

  output token_t operand_token,
  output logic [31:0] operand_value,
  output logic [31:0] operand_x
);

  // READ REQUESTS
  logic [LANES-1:0] present;
  logic window_read;
  logic dictionary_read;

  assign present = column_token.present;
  assign window_read = present[LANE];
  assign dictionary_read = present[LANE] & ~value_mode;

  // X WINDOW
  logic window_enable;
  logic [7:0] window_address;
  logic [63:0] window_data;

  assign window_enable = window_read | write_window;
  assign window_address = write_window ? write_address : column[8:1];

  bugle_xwin_ram u_xwin (
    .clk(clk),
    .ce(window_enable),
    .we(write_window),
    .addr(window_address),
    .wdata(write_data),
    .rdata(window_data)
  );

  // DICTIONARY
  logic dictionary_enable;
  logic [7:0] dictionary_address;
  logic [31:0] dictionary_data;

  assign dictionary_enable = dictionary_read | write_dictionary;
  assign dictionary_address = write_dictionary ? write_address : value_address;

  bugle_dict_ram u_dict (
    .clk(clk),
    .ce(dictionary_enable),
    .we(write_dictionary),
    .addr(dictionary_address),
    .wdata(write_data[31:0]),
    .rdata(dictionary_data)
  );

  // READ STAGE
  // The macros drive unknown read data after a cycle without a read, so the
  // operand registers take read data only through the read flags below.
  logic [LANES-1:0] present_q;          // token register, also the window read flag
  logic dictionary_read_q;
  logic half_q;
  logic [31:0] word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dictionary_read_q <= 1'b0;
    end else begin
      dictionary_read_q <= dictionary_read;
    end
  end

  always_ff @(posedge clk) begin
    half_q <= column[0];
    word_q <= (window_read & value_mode) ? value_word : 32'd0;
  end

  // OPERAND REGISTERS
  logic low_half;
  logic high_half;

  assign low_half = present_q[LANE] & ~half_q;
  assign high_half = present_q[LANE] & half_q;

  always_ff @(posedge clk) begin
    operand_x <= (window_data[31:0] & {32{low_half}}) | (window_data[63:32] & {32{high_half}});
    operand_value <= word_q | (dictionary_data & {32{dictionary_read_q}});
  end

  // TOKEN CONTROL
  logic valid_q;
  logic close_q;
  logic [LANES-1:0] end_of_row_q;
  logic [31:0] row_q;
  logic valid_out;
  logic close_out;
  logic [LANES-1:0] present_out;
  logic [LANES-1:0] end_of_row_out;
  logic [31:0] row_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      close_q <= 1'b0;
      present_q <= '0;
      end_of_row_q <= '0;
      valid_out <= 1'b0;
      close_out <= 1'b0;
      present_out <= '0;
      end_of_row_out <= '0;
    end else begin
      valid_q <= column_token.valid;
      close_q <= column_token.close;
      present_q <= column_token.present;
      end_of_row_q <= column_token.end_of_row;
      valid_out <= valid_q;
      close_out <= close_q;
      present_out <= present_q;
      end_of_row_out <= end_of_row_q;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= column_token.row;
    row_out <= row_q;
  end

  assign operand_token.valid = valid_out;
  assign operand_token.close = close_out;
  assign operand_token.row = row_out;
  assign operand_token.present = present_out;
  assign operand_token.end_of_row = end_of_row_out;

  // CHECKS
  // Immediate assertions on the clock edge, because Icarus has no concurrent ones.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(window_read && write_window));
      assert (!(dictionary_read && write_dictionary));
    end
  end

endmodule
