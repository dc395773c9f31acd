// Sparse matrix-vector multiply engine, the sign-off level.
module bugle_spmv
  import bugle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic [255:0] mat_tdata,
  input  logic mat_tvalid,
  input  logic mat_tlast,
  output logic mat_tready,

  input  logic [63:0] xld_tdata,
  input  logic xld_tvalid,
  input  logic xld_tlast,
  output logic xld_tready,

  output logic [63:0] res_tdata,
  output logic res_tvalid,
  output logic res_tlast,
  input  logic res_tready,

  input  logic ring_in,
  output logic ring_out,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // RESETS
  logic core_rst;
  logic core_port_rst;
  logic ring_rst;

  bugle_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .logic_rst(core_rst),
    .port_rst(core_port_rst)
  );

  bugle_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .logic_rst(ring_rst),
    .port_rst()
  );

  // SCAN
  // The flow stitches the chains and gates scan_out with scan_en after synthesis.
  assign scan_out = 8'd0;

  // STREAM ALIGNER
  logic config_enable;
  logic credit_return;
  logic load_request;
  logic load_dictionary;
  logic load_window;
  logic load_release;
  logic dictionary_valid;
  logic window_valid;
  logic issue_valid;
  logic issue_close;
  logic [8*GROUP_BYTES-1:0] issue_bytes;
  logic [31:0] issue_row;
  logic issue_row_start;
  logic issue_mode;
  logic [7:0] issue_base;
  logic [3:0] issue_exp_width;
  logic [4:0] issue_man_width;
  logic [15:0] issue_delta_widths;
  logic [7:0] aligner_errors;
  logic [2:0] count_nonzeros;
  logic count_block;

  bugle_stream_aligner u_aligner (
    .clk(clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .mat_tdata(mat_tdata),
    .mat_tvalid(mat_tvalid),
    .mat_tlast(mat_tlast),
    .mat_tready(mat_tready),
    .config_enable(config_enable),
    .credit_return(credit_return),
    .load_request(load_request),
    .load_dictionary(load_dictionary),
    .load_window(load_window),
    .load_release(load_release),
    .dictionary_valid(dictionary_valid),
    .window_valid(window_valid),
    .issue_valid(issue_valid),
    .issue_close(issue_close),
    .issue_bytes(issue_bytes),
    .issue_row(issue_row),
    .issue_row_start(issue_row_start),
    .issue_mode(issue_mode),
    .issue_base(issue_base),
    .issue_exp_width(issue_exp_width),
    .issue_man_width(issue_man_width),
    .issue_delta_widths(issue_delta_widths),
    .error_set(aligner_errors),
    .count_nonzeros(count_nonzeros),
    .count_block(count_block)
  );

  // LOAD UNIT
  // Copy 0 of the write bus is registered beside the north macro row, copy 1 beside the south.
  logic [1:0] write_dictionary;
  logic [1:0] write_window;
  logic [1:0][7:0] write_address;
  logic [1:0][63:0] write_data;
  logic error_load_length;

  bugle_load_unit u_load (
    .clk(clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .xld_tdata(xld_tdata),
    .xld_tvalid(xld_tvalid),
    .xld_tlast(xld_tlast),
    .xld_tready(xld_tready),
    .load_request(load_request),
    .load_dictionary(load_dictionary),
    .load_window(load_window),
    .load_release(load_release),
    .dictionary_valid(dictionary_valid),
    .window_valid(window_valid),
    .write_dictionary(write_dictionary),
    .write_window(write_window),
    .write_address(write_address),
    .write_data(write_data),
    .error_load_length(error_load_length)
  );

  // FIELD EXTRACTOR
  token_t field_token;
  logic field_row_start;
  logic [LANES-1:0][8:0] field_delta;
  logic [LANES-1:0][31:0] field_value;
  logic field_mode;
  logic [7:0] field_base;
  logic [3:0] field_exp_width;
  logic [4:0] field_man_width;

  bugle_field_extractor u_extractor (
    .clk(clk),
    .rst(core_rst),
    .issue_valid(issue_valid),
    .issue_close(issue_close),
    .issue_bytes(issue_bytes),
    .issue_row(issue_row),
    .issue_row_start(issue_row_start),
    .issue_mode(issue_mode),
    .issue_base(issue_base),
    .issue_exp_width(issue_exp_width),
    .issue_man_width(issue_man_width),
    .issue_delta_widths(issue_delta_widths),
    .field_token(field_token),
    .field_row_start(field_row_start),
    .field_delta(field_delta),
    .field_value(field_value),
    .field_mode(field_mode),
    .field_base(field_base),
    .field_exp_width(field_exp_width),
    .field_man_width(field_man_width)
  );

  // INDEX DECODER
  token_t column_token;
  logic [LANES-1:0][8:0] column;
  logic column_error;

  bugle_index_decoder u_index (
    .clk(clk),
    .rst(core_rst),
    .field_token(field_token),
    .field_row_start(field_row_start),
    .field_delta(field_delta),
    .column_token(column_token),
    .column(column),
    .column_error(column_error)
  );

  // LANES
  token_t [LANES-1:0] operand_token;
  logic [LANES-1:0][31:0] product;

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    localparam int COPY = (k < 2) ? 0 : 1;

    logic [7:0] value_address;
    logic [31:0] value_word;
    logic value_mode;
    logic [31:0] operand_value;
    logic [31:0] operand_x;

    bugle_value_decoder u_value (
      .clk(clk),
      .field_value(field_value[k]),
      .field_mode(field_mode),
      .field_base(field_base),
      .field_exp_width(field_exp_width),
      .field_man_width(field_man_width),
      .value_address(value_address),
      .value_word(value_word),
      .value_mode(value_mode)
    );

    bugle_gather #(
      .LANE(k)
    ) u_gather (
      .clk(clk),
      .rst(core_rst),
      .column_token(column_token),
      .column(column[k]),
      .value_address(value_address),
      .value_word(value_word),
      .value_mode(value_mode),
      .write_dictionary(write_dictionary[COPY]),
      .write_window(write_window[COPY]),
      .write_address(write_address[COPY]),
      .write_data(write_data[COPY]),
      .operand_token(operand_token[k]),
      .operand_value(operand_value),
      .operand_x(operand_x)
    );

    bugle_fp_mul u_mul (
      .clk(clk),
      .rst(core_rst),
      .in_a(operand_value),
      .in_b(operand_x),
      .in_present(operand_token[k].present[k]),
      .out_product(product[k]),
      .out_present()
    );
  end

  // TOKEN ALIGNMENT
  // The multiplier carries only its own present bit, so the token control waits here for
  // the products. The tree reads presence from the token, which leaves out_present unused.
  // The valid bit has its own delay line because Icarus cannot write a member of an
  // array element that a loop variable selects.
  localparam int MUL_STAGES = 3;

  token_t [MUL_STAGES-1:0] product_token_q;
  logic [MUL_STAGES-1:0] product_valid_q;
  token_t product_token;

  always_ff @(posedge clk) begin
    product_token_q <= {product_token_q[MUL_STAGES-2:0], operand_token[0]};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      product_valid_q <= '0;
    end else begin
      product_valid_q <= {product_valid_q[MUL_STAGES-2:0], operand_token[0].valid};
    end
  end

  always_comb begin
    product_token = product_token_q[MUL_STAGES-1];
    product_token.valid = product_valid_q[MUL_STAGES-1];
  end

  // REDUCE TREE
  token_t sum_token;
  logic [31:0] head_sum;
  logic head_present;
  logic [31:0] tail_sum;
  logic tail_present;
  logic ends_row;

  bugle_reduce_tree u_tree (
    .clk(clk),
    .rst(core_rst),
    .in_token(product_token),
    .in_product(product),
    .out_token(sum_token),
    .head_sum(head_sum),
    .head_present(head_present),
    .tail_sum(tail_sum),
    .tail_present(tail_present),
    .ends_row(ends_row)
  );

  // ROW ACCUMULATOR
  logic result_valid;
  logic [63:0] result_data;

  bugle_row_accumulator u_accumulator (
    .clk(clk),
    .rst(core_rst),
    .in_token(sum_token),
    .head_sum(head_sum),
    .head_present(head_present),
    .tail_sum(tail_sum),
    .tail_present(tail_present),
    .ends_row(ends_row),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  // RESULT FIFO

  bugle_result_fifo u_result (
    .clk(clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .write_valid(result_valid),
    .write_data(result_data),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .credit_return(credit_return)
  );

  // CONFIGURATION RING
  logic [7:0] error_set;

  always_comb begin
    error_set = aligner_errors;
    error_set[ERROR_COLUMN] = aligner_errors[ERROR_COLUMN] | column_error;
    error_set[ERROR_LOAD_LENGTH] = aligner_errors[ERROR_LOAD_LENGTH] | error_load_length;
  end

  bugle_config_ring u_ring (
    .clk(clk),
    .core_rst(core_rst),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .error_set(error_set),
    .count_nonzeros(count_nonzeros),
    .count_row(result_valid),
    .count_block(count_block),
    .config_enable(config_enable),
    .config_clear()
  );

endmodule
