// Stream aligner that cuts the matrix stream into groups aligned to byte 0 and issues them in order.
module bugle_stream_aligner
  import bugle_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

  input  logic [255:0] mat_tdata,
  input  logic mat_tvalid,
  input  logic mat_tlast,
  output logic mat_tready,

  input  logic config_enable,
  input  logic credit_return,

  output logic load_request,
  output logic load_dictionary,
  output logic load_window,
  input  logic load_release,
  input  logic dictionary_valid,
  input  logic window_valid,

  output logic issue_valid,
  output logic issue_close,
  output logic [191:0] issue_bytes,
  output logic [31:0] issue_row,
  output logic issue_row_start,
  output logic issue_mode,
  output logic [7:0] issue_base,
  output logic [3:0] issue_exp_width,
  output logic [4:0] issue_man_width,
  output logic [15:0] issue_delta_widths,

  output logic [7:0] error_set,
  output logic [2:0] count_nonzeros,
  output logic count_block
);

  localparam int COPIES = 4;                          // pointer copies, one per column group
  localparam int COLUMN_BYTES = BEAT_BYTES / COPIES;  // bytes of a beat under one copy
  localparam int SHIFT_BYTES = BEAT_BYTES - 4 + GROUP_BYTES;
  localparam int SELECT_COPIES = GROUP_BYTES / COLUMN_BYTES;   // group_q select copies
  localparam int GROUP_WORDS = GROUP_BYTES / 4;
  localparam int CREDIT_BITS = $clog2(RESULT_FIFO_DEPTH + 1);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_GROUPS,
    STATE_LOAD_WAIT,
    STATE_DISCARD,
    STATE_CLOSE
  } state_t;

  typedef enum logic [1:0] {
    ITEM_GROUP,
    ITEM_HEADER,
    ITEM_CLOSE,
    ITEM_DISCARD
  } item_t;

  typedef struct packed {
    logic mode;
    logic load_dictionary;
    logic load_window;
    logic [7:0] base;
    logic [3:0] exp_width;
    logic [4:0] man_width;
    logic [15:0] delta_widths;
    logic [31:0] first_row;
    logic [5:0] value_width;
    // Three times the value width, bits 7:1 only: bit 0 is value_width[0].
    logic [7:1] value_width_triple;
  } params_t;

  // PORT CAPTURE
  logic ready_q;
  logic [255:0] capture_data_q;
  logic capture_last_q;
  logic capture_valid_q;

  always_ff @(posedge clk) begin
    capture_data_q <= mat_tdata;
    capture_last_q <= mat_tlast;
    capture_valid_q <= mat_tvalid & ready_q;
  end

  assign mat_tready = ready_q;

  // SKID BUFFER
  logic [1:0][255:0] skid_data_q;
  logic [1:0] skid_last_q;
  logic [1:0] skid_count_q;
  logic skid_read_q;
  logic skid_write_q;
  logic skid_empty;
  logic supply_valid;
  logic [255:0] supply_data;
  logic supply_last;
  logic supply_take;
  logic skid_push;
  logic skid_pop;

  assign skid_empty = skid_count_q == 2'd0;
  assign supply_valid = !skid_empty | capture_valid_q;
  assign supply_data = skid_empty ? capture_data_q : skid_data_q[skid_read_q];
  assign supply_last = skid_empty ? capture_last_q : skid_last_q[skid_read_q];
  assign skid_push = capture_valid_q & !(skid_empty & supply_take);
  assign skid_pop = !skid_empty & supply_take;

  // The capture beat is written at the write slot every cycle it is valid, and
  // the slot is only kept when the beat did not go straight to the window.
  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      skid_data_q[skid_write_q] <= capture_data_q;
      skid_last_q[skid_write_q] <= capture_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
    end
    else begin
      skid_count_q <= skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  // WINDOW
  logic [511:0] window_q;        // beat 0 at [255:0], beat 1 at [511:256]
  logic [1:0] window_valid_q;
  logic [1:0] window_last_q;

  // CONTROL STATE
  state_t state_q;
  logic tag_q;                   // block parity, toggles when the pointer leaves a block
  logic credit_ok_q;
  logic discard_request_q;
  logic discard_tag_q;
  logic in_header;
  logic in_groups;
  logic in_load_wait;
  logic in_discard;
  logic in_close;
  logic discard_hit;
  logic discard_advance;

  assign in_header = state_q == STATE_HEADER;
  assign in_groups = state_q == STATE_GROUPS;
  assign in_load_wait = state_q == STATE_LOAD_WAIT;
  assign in_discard = state_q == STATE_DISCARD;
  assign in_close = state_q == STATE_CLOSE;

  // A discard found in the funnel applies only while the pointer is still in
  // the same block. In the header and load-wait states a matching tag can only
  // be left from two blocks back.
  assign discard_hit = discard_request_q & (discard_tag_q == tag_q);
  assign discard_advance = in_discard & window_valid_q[0];

  // BLOCK HEADER DECODE
  logic header_reserved;
  logic header_widths_bad;
  logic header_good;
  logic header_loads;
  logic header_memory_ok;
  logic header_go;
  logic header_take;
  logic [5:0] header_value_width;

  // FRAMING
  // A header with a signature error leaves its loads queued at the load port, and
  // no later header can tell them from its own. Every later header is taken as a
  // signature error, and so discarded with no load, until a core reset. The
  // signature bit is set again every cycle, so a ring clear can't hide the state.
  logic framing_lost_q;

  // Header fields are read straight from window_q, which keeps its name for placement.
  assign header_reserved = (window_q[15:11] != 5'd0) | (window_q[31:28] != 4'd0) | (window_q[39:37] != 3'd0) | (window_q[63:56] != 8'd0);
  assign header_widths_bad = (window_q[43:40] > 4'd9) | (window_q[47:44] > 4'd9) | (window_q[51:48] > 4'd9) | (window_q[55:52] > 4'd9);
  assign header_good = !framing_lost_q & (window_q[7:0] == BLOCK_SIGNATURE) & !header_reserved & !header_widths_bad & (window_q[27:24] <= 4'd8) & (window_q[36:32] <= 5'd23);
  assign header_value_width = window_q[8] ? 6'd1 + 6'(window_q[27:24]) + 6'(window_q[36:32]) : 6'd8;
  assign header_loads = window_q[9] | window_q[10];
  assign header_memory_ok = window_valid & (window_q[8] | dictionary_valid);
  assign header_go = in_header & window_valid_q[0] & config_enable;
  assign header_take = header_go & header_good & (header_loads | header_memory_ok);

  // POINTER LOOP
  // Every copy runs the same length mux and add from its own pointer register
  // and drives only the window, shift and select flops of its column group.
  logic [COPIES-1:0][4:0] pointer_q;
  logic [COPIES-1:0][7:0] pointer_byte;
  logic [COPIES-1:0][5:0] group_length;
  logic [COPIES-1:0][6:0] group_end;
  logic [COPIES-1:0] padding;
  logic [COPIES-1:0] group_beyond;
  logic [COPIES-1:0] group_crossing;
  logic [COPIES-1:0] length_bad;
  logic [COPIES-1:0] group_go;
  logic [COPIES-1:0] advance;
  logic [COPIES-1:0][4:0] pointer_next;
  logic padding_ok;

  assign padding_ok = !window_last_q[0] | credit_ok_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_pointer
    assign pointer_byte[copy] = window_q[8*pointer_q[copy] +: 8];
    assign group_length[copy] = pointer_byte[copy][5:0];
    assign padding[copy] = pointer_byte[copy] == 8'd0;
    assign group_end[copy] = 7'(pointer_q[copy]) + 7'(group_length[copy]);
    assign group_beyond[copy] = group_end[copy] > 7'd32;
    assign group_crossing[copy] = group_end[copy][6:5] != 2'd0;
    assign length_bad[copy] = (group_length[copy] < 6'd3) | (group_length[copy] > 6'd32) | (group_beyond[copy] & window_last_q[0]);

    assign group_go[copy] = in_groups & window_valid_q[0] & !discard_hit & (padding[copy] ? padding_ok : credit_ok_q & (!group_beyond[copy] | window_valid_q[1] | window_last_q[0]));
    assign advance[copy] = (group_go[copy] & (padding[copy] | (!length_bad[copy] & group_crossing[copy]))) | discard_advance;

    assign pointer_next[copy] = group_go[copy] ? ((padding[copy] | length_bad[copy]) ? 5'd0 : group_end[copy][4:0]) :
                                header_take ? 5'(BLOCK_HEADER_BYTES) :
                                (in_discard | (in_groups & discard_hit)) ? 5'd0 :
                                pointer_q[copy];

    // Synthesis would merge copies with the same next-state function.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        pointer_q[copy] <= 5'd0;
      end
      else begin
        pointer_q[copy] <= pointer_next[copy];
      end
    end

    // Beats enter at beat 1 and move down, so each window flop has a single
    // data choice besides holding.
    for (genvar lane_byte = copy * COLUMN_BYTES; lane_byte < (copy + 1) * COLUMN_BYTES; lane_byte++) begin : g_byte
      always_ff @(posedge clk) begin
        if (advance[copy] | !window_valid_q[0]) begin
          window_q[8*lane_byte +: 8] <= window_q[256 + 8*lane_byte +: 8];
        end
        if (advance[copy] | !window_valid_q[0] | !window_valid_q[1]) begin
          window_q[256 + 8*lane_byte +: 8] <= supply_data[8*lane_byte +: 8];
        end
      end
    end
  end

  // WINDOW FLAGS AND SUPPLY
  logic beat1_load;

  assign beat1_load = advance[0] | !window_valid_q[0] | !window_valid_q[1];
  assign supply_take = beat1_load & supply_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid_q <= 2'b00;
      window_last_q <= 2'b00;
    end
    else begin
      if (advance[0] | !window_valid_q[0]) begin
        window_valid_q[0] <= window_valid_q[1];
        window_last_q[0] <= window_last_q[1];
      end
      if (beat1_load) begin
        window_valid_q[1] <= supply_valid;
        window_last_q[1] <= supply_last;
      end
    end
  end

  // READY
  // Window and skid hold four beats. Ready is set only when the beats already
  // held, the one in capture, one still possible on this edge and one on the
  // next all fit, so a beat taken as ready falls always has a slot.
  logic [2:0] held_beats;
  logic ready_d;

  assign held_beats = 3'(window_valid_q[0]) + 3'(window_valid_q[1]) + 3'(skid_count_q) + 3'(capture_valid_q) + 3'(ready_q);
  assign ready_d = !port_rst & (advance[0] ? held_beats <= 3'd4 : held_beats <= 3'd3);

  always_ff @(posedge clk) begin
    ready_q <= ready_d;
  end

  // DISPATCH
  logic close_go;
  logic load_wait_go;
  logic params_memory_ok;
  logic dispatch_valid;
  item_t dispatch_item;
  logic dispatch_reserve;
  logic dispatch_length_error;
  logic dispatch_signature_error;
  logic dispatch_memory_error;
  logic leave_block;
  state_t state_next;
  params_t params_shift_q;

  assign close_go = in_close & !discard_hit & credit_ok_q;
  assign load_wait_go = in_load_wait & load_release;
  assign params_memory_ok = window_valid & (params_shift_q.mode | dictionary_valid);

  always_comb begin
    dispatch_valid = 1'b0;
    dispatch_item = ITEM_GROUP;
    dispatch_length_error = 1'b0;
    dispatch_signature_error = 1'b0;
    dispatch_memory_error = 1'b0;
    state_next = state_q;
    leave_block = 1'b0;

    case (state_q)
      STATE_HEADER: begin
        if (header_go) begin
          dispatch_valid = 1'b1;
          if (!header_good) begin
            dispatch_item = ITEM_DISCARD;
            dispatch_signature_error = 1'b1;
            state_next = STATE_DISCARD;
          end
          else if (header_loads) begin
            dispatch_item = ITEM_HEADER;
            state_next = STATE_LOAD_WAIT;
          end
          else if (header_memory_ok) begin
            dispatch_item = ITEM_HEADER;
            state_next = STATE_GROUPS;
          end
          else begin
            dispatch_item = ITEM_DISCARD;
            dispatch_memory_error = 1'b1;
            state_next = STATE_DISCARD;
          end
        end
      end

      STATE_GROUPS: begin
        if (discard_hit) begin
          state_next = STATE_DISCARD;
        end
        else if (group_go[0]) begin
          if (padding[0]) begin
            if (window_last_q[0]) begin
              dispatch_valid = 1'b1;
              dispatch_item = ITEM_CLOSE;
              state_next = STATE_HEADER;
              leave_block = 1'b1;
            end
          end
          else begin
            dispatch_valid = 1'b1;
            dispatch_item = ITEM_GROUP;
            dispatch_length_error = length_bad[0];
            if (length_bad[0]) begin
              state_next = STATE_DISCARD;
            end
            else if (group_crossing[0] & window_last_q[0]) begin
              state_next = STATE_CLOSE;
            end
          end
        end
      end

      STATE_LOAD_WAIT: begin
        if (load_wait_go) begin
          if (params_memory_ok) begin
            state_next = STATE_GROUPS;
          end
          else begin
            dispatch_valid = 1'b1;
            dispatch_item = ITEM_DISCARD;
            dispatch_memory_error = 1'b1;
            state_next = STATE_DISCARD;
          end
        end
      end

      STATE_DISCARD: begin
        if (window_valid_q[0] & window_last_q[0]) begin
          state_next = STATE_HEADER;
          leave_block = 1'b1;
        end
      end

      STATE_CLOSE: begin
        if (discard_hit) begin
          state_next = STATE_HEADER;
          leave_block = 1'b1;
        end
        else if (credit_ok_q) begin
          dispatch_valid = 1'b1;
          dispatch_item = ITEM_CLOSE;
          state_next = STATE_HEADER;
          leave_block = 1'b1;
        end
      end

      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  assign dispatch_reserve = (group_go[0] & (!padding[0] | window_last_q[0])) | close_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_lost_q <= 1'b0;
    end
    else if (dispatch_signature_error) begin
      framing_lost_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_HEADER;
      tag_q <= 1'b0;
    end
    else begin
      state_q <= state_next;
      if (leave_block) begin
        tag_q <= !tag_q;
      end
    end
  end

  // CREDITS
  // A credit is reserved for every group and block-end close when the pointer
  // takes it, so the funnel never waits. The issue stage hands back the
  // credits that its tokens do not keep.
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic credit_back_q;
  logic [CREDIT_BITS-1:0] credit_base;
  logic credit_give_back;

  assign credit_base = credit_count_q + CREDIT_BITS'(credit_back_q) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count_q <= CREDIT_BITS'(RESULT_FIFO_DEPTH);
      credit_ok_q <= 1'b1;
      credit_back_q <= 1'b0;
    end
    else begin
      credit_count_q <= credit_base - CREDIT_BITS'(dispatch_reserve);
      credit_ok_q <= dispatch_reserve ? credit_base > CREDIT_BITS'(1) : credit_base != CREDIT_BITS'(0);
      credit_back_q <= credit_give_back;
    end
  end

  // FUNNEL STAGE 1
  // shift_q holds the window shifted down by the pointer's low two bits and
  // loads every cycle. The item registers beside it say what it holds.
  logic [8*SHIFT_BYTES-1:0] shift_q;
  logic [SELECT_COPIES-1:0][2:0] coarse_q;
  logic shift_valid_q;
  item_t shift_item_q;
  logic shift_tag_q;
  logic shift_reserved_q;
  logic shift_length_error_q;
  logic shift_header_outside_q;
  logic shift_signature_error_q;
  logic shift_memory_error_q;

  for (genvar shift_byte = 0; shift_byte < SHIFT_BYTES; shift_byte++) begin : g_shift
    localparam int COPY = (shift_byte % BEAT_BYTES) / COLUMN_BYTES;
    always_ff @(posedge clk) begin
      shift_q[8*shift_byte +: 8] <= window_q[8*(shift_byte + 32'(pointer_q[COPY][1:0])) +: 8];
    end
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_coarse
    always_ff @(posedge clk) begin
      coarse_q[copy] <= pointer_q[copy][4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid_q <= 1'b0;
      shift_reserved_q <= 1'b0;
    end
    else begin
      shift_valid_q <= dispatch_valid;
      shift_reserved_q <= dispatch_reserve;
    end
  end

  always_ff @(posedge clk) begin
    shift_item_q <= dispatch_item;
    shift_tag_q <= tag_q;
    shift_length_error_q <= dispatch_length_error;
    shift_header_outside_q <= window_last_q[0] & (pointer_q[0] > 5'(BEAT_BYTES - 3));
    shift_signature_error_q <= dispatch_signature_error;
    shift_memory_error_q <= dispatch_memory_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      params_shift_q <= '0;
    end
    else if (header_go & header_good) begin
      params_shift_q.mode <= window_q[8];
      params_shift_q.load_dictionary <= window_q[9];
      params_shift_q.load_window <= window_q[10];
      params_shift_q.base <= window_q[23:16];
      params_shift_q.exp_width <= window_q[27:24];
      params_shift_q.man_width <= window_q[36:32];
      params_shift_q.delta_widths <= window_q[55:40];
      params_shift_q.first_row <= window_q[95:64];
      params_shift_q.value_width <= header_value_width;
      params_shift_q.value_width_triple <= 7'((8'(header_value_width) + {1'b0, header_value_width, 1'b0}) >> 1);
    end
  end

  // FUNNEL STAGE 2
  logic [GROUP_BYTES-1:0][7:0] group_bytes;

  for (genvar word = 0; word < GROUP_WORDS; word++) begin : g_group
    localparam int COPY = (4 * word) / COLUMN_BYTES;
    assign group_bytes[4*word +: 4] = shift_q[32*(word + 32'(coarse_q[COPY])) +: 32];
  end

  // GROUP HEADER CHECKS
  logic [5:0] check_length;
  logic [1:0] check_kind;
  logic [2:0] check_count;
  logic [3:0] check_flags;
  logic check_nonzero;
  logic check_row_skip;
  logic check_count_format;      // 1 to 4, sized by the length check even above LANES
  logic check_count_ok;
  logic [3:0] check_present;
  logic [3:0] check_last;
  logic [3:0][3:0] check_widths;
  logic [3:0][1:0] check_code;
  logic [3:0][3:0] check_delta_width;
  logic [5:0] check_delta_bits;
  logic [7:0] check_value_bits;
  logic [7:0] check_bits;
  logic [4:0] check_expected;
  logic check_range_error;
  logic check_short;
  logic check_first_error;
  logic check_count_error;
  logic check_row_end_error;

  assign check_length = group_bytes[0][5:0];
  assign check_kind = group_bytes[0][7:6];
  assign check_count = group_bytes[1][2:0];
  assign check_flags = group_bytes[1][7:4];
  assign check_nonzero = check_kind == 2'd0;
  assign check_row_skip = check_kind == 2'd1;
  assign check_count_format = (check_count != 3'd0) & (check_count <= 3'd4);
  assign check_count_ok = check_count_format & (check_count <= 3'(LANES));

  assign check_widths = params_shift_q.delta_widths;

  for (genvar k = 0; k < 4; k++) begin : g_check
    assign check_code[k] = group_bytes[2][2*k +: 2];
    assign check_present[k] = 3'(k) < check_count;
    assign check_last[k] = 3'(k + 1) == check_count;
    assign check_delta_width[k] = check_present[k] ? check_widths[check_code[k]] : 4'd0;
  end

  assign check_delta_bits = 6'(check_delta_width[0]) + 6'(check_delta_width[1]) + 6'(check_delta_width[2]) + 6'(check_delta_width[3]);

  always_comb begin
    case (check_count)
      3'd1: check_value_bits = 8'(params_shift_q.value_width);
      3'd2: check_value_bits = {1'b0, params_shift_q.value_width, 1'b0};
      3'd3: check_value_bits = {params_shift_q.value_width_triple, params_shift_q.value_width[0]};
      3'd4: check_value_bits = {params_shift_q.value_width, 2'b00};
      default: check_value_bits = 8'd0;
    endcase
  end

  // The group is the header and the fields rounded up to whole bytes.
  assign check_bits = 8'(check_delta_bits) + check_value_bits + 8'd31;
  assign check_expected = check_bits[7:3];

  assign check_range_error = (check_length < 6'd3) | (check_length > 6'd32);
  assign check_short = shift_header_outside_q | (check_length < 6'd3);
  assign check_first_error = check_kind[1] | (check_row_skip & (check_length != 6'd3));
  assign check_count_error = check_nonzero & !check_short & (!check_count_ok | group_bytes[1][3] | ((check_flags & ~check_present) != 4'd0));
  assign check_row_end_error = check_nonzero & !check_short & ((check_flags & (check_flags - 4'd1)) != 4'd0);

  // Stage 2 registers
  logic [191:0] group_q;
  logic group_valid_q;
  item_t group_item_q;
  logic group_tag_q;
  logic group_reserved_q;
  logic group_length_error_q;
  logic group_kind_error_q;
  logic group_row_end_error_q;
  logic group_size_check_q;
  logic [4:0] group_expected_q;
  logic group_nonzero_q;
  logic group_row_skip_q;
  logic group_has_end_q;
  logic group_ends_open_q;
  logic group_signature_error_q;
  logic group_memory_error_q;
  params_t params_group_q;

  always_ff @(posedge clk) begin
    group_q <= group_bytes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_q <= 1'b0;
      group_reserved_q <= 1'b0;
      params_group_q <= '0;
    end
    else begin
      group_valid_q <= shift_valid_q;
      group_reserved_q <= shift_reserved_q;
      params_group_q <= params_shift_q;
    end
  end

  // A group shorter than its header, or whose header runs past the block's
  // last beat, is checked on its first byte only, because H1 and H2 are not
  // part of it.
  always_ff @(posedge clk) begin
    group_item_q <= shift_item_q;
    group_tag_q <= shift_tag_q;
    group_length_error_q <= shift_length_error_q | check_range_error;
    group_kind_error_q <= check_first_error | check_count_error;
    group_row_end_error_q <= check_row_end_error;
    group_size_check_q <= check_nonzero & !check_short & check_count_format;
    group_expected_q <= check_expected;
    group_nonzero_q <= check_nonzero;
    group_row_skip_q <= check_row_skip;
    group_has_end_q <= check_flags != 4'd0;
    group_ends_open_q <= (check_flags & check_last) == 4'd0;
    group_signature_error_q <= shift_signature_error_q;
    group_memory_error_q <= shift_memory_error_q;
  end

  // ISSUE
  logic [31:0] row_q;
  logic row_open_q;
  logic filter_active_q;
  logic filter_tag_q;
  logic live;
  logic is_group;
  logic group_error;
  logic length_error;
  logic kind_error;
  logic row_end_error;
  logic close_token;
  logic issue_group;
  logic skip_group;
  logic credit_take;

  assign live = group_valid_q & !(filter_active_q & (group_tag_q == filter_tag_q));
  assign is_group = group_item_q == ITEM_GROUP;

  assign length_error = group_length_error_q | (group_size_check_q & (group_q[5:0] != 6'(group_expected_q)));
  assign kind_error = group_kind_error_q | (group_row_skip_q & row_open_q);
  assign row_end_error = group_row_end_error_q;
  assign group_error = is_group & (length_error | kind_error | row_end_error);

  assign close_token = live & (group_error | (group_item_q == ITEM_CLOSE) | (group_item_q == ITEM_DISCARD));
  assign issue_group = live & is_group & !group_error & group_nonzero_q;
  assign skip_group = live & is_group & !group_error & group_row_skip_q;
  assign credit_take = (issue_group & group_has_end_q) | (close_token & row_open_q);
  assign credit_give_back = group_reserved_q & !credit_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_q <= 32'd0;
      row_open_q <= 1'b0;
    end
    else if (live & (group_item_q == ITEM_HEADER)) begin
      row_q <= params_group_q.first_row;
      row_open_q <= 1'b0;
    end
    else if (issue_group) begin
      row_q <= row_q + 32'(group_has_end_q);
      row_open_q <= group_ends_open_q;
    end
    else if (skip_group) begin
      row_q <= row_q + 32'(group_q[23:8]);
    end
    else if (close_token) begin
      row_open_q <= 1'b0;
    end
  end

  // Discard the rest of a block after a group error. The filter drops the
  // block's later items already in the funnel and clears at the first item of
  // the next block.
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_active_q <= 1'b0;
      filter_tag_q <= 1'b0;
      discard_request_q <= 1'b0;
      discard_tag_q <= 1'b0;
    end
    else begin
      discard_request_q <= live & group_error;
      discard_tag_q <= group_tag_q;
      if (live & group_error) begin
        filter_active_q <= 1'b1;
        filter_tag_q <= group_tag_q;
      end
      else if (group_valid_q & (group_tag_q != filter_tag_q)) begin
        filter_active_q <= 1'b0;
      end
    end
  end

  // Issue register
  logic issue_valid_q;
  logic issue_close_q;
  logic [191:0] issue_bytes_q;
  logic [31:0] issue_row_q;
  logic issue_row_start_q;
  logic issue_mode_q;
  logic [7:0] issue_base_q;
  logic [3:0] issue_exp_width_q;
  logic [4:0] issue_man_width_q;
  logic [15:0] issue_delta_widths_q;
  logic [7:0] error_set_q;
  logic [2:0] count_nonzeros_q;
  logic load_request_q;
  logic load_dictionary_q;
  logic load_window_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      issue_close_q <= 1'b0;
      error_set_q <= 8'd0;
      count_nonzeros_q <= 3'd0;
      load_request_q <= 1'b0;
      issue_row_q <= 32'd0;
      issue_row_start_q <= 1'b0;
      issue_mode_q <= 1'b0;
      issue_base_q <= 8'd0;
      issue_exp_width_q <= 4'd0;
      issue_man_width_q <= 5'd0;
      issue_delta_widths_q <= 16'd0;
    end
    else begin
      issue_valid_q <= issue_group | close_token;
      issue_close_q <= close_token;
      issue_row_q <= row_q;
      issue_row_start_q <= !row_open_q;
      issue_mode_q <= params_group_q.mode;
      issue_base_q <= params_group_q.base;
      issue_exp_width_q <= params_group_q.exp_width;
      issue_man_width_q <= params_group_q.man_width;
      issue_delta_widths_q <= params_group_q.delta_widths;
      count_nonzeros_q <= issue_group ? group_q[10:8] : 3'd0;
      load_request_q <= live & (group_item_q == ITEM_HEADER) & (params_group_q.load_dictionary | params_group_q.load_window);
      error_set_q <= 8'd0;
      error_set_q[ERROR_LENGTH] <= live & is_group & length_error;
      error_set_q[ERROR_KIND] <= live & is_group & kind_error;
      error_set_q[ERROR_ROW_END] <= live & is_group & row_end_error;
      error_set_q[ERROR_SIGNATURE] <= (live & (group_item_q == ITEM_DISCARD) & group_signature_error_q) | framing_lost_q;
      error_set_q[ERROR_INVALID_MEMORY] <= live & (group_item_q == ITEM_DISCARD) & group_memory_error_q;
      error_set_q[ERROR_OPEN_ROW] <= close_token & row_open_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_bytes_q <= group_q;
    load_dictionary_q <= params_group_q.load_dictionary;
    load_window_q <= params_group_q.load_window;
  end

  assign issue_valid = issue_valid_q;
  assign issue_close = issue_close_q;
  assign issue_bytes = issue_bytes_q;
  assign issue_row = issue_row_q;
  assign issue_row_start = issue_row_start_q;
  assign issue_mode = issue_mode_q;
  assign issue_base = issue_base_q;
  assign issue_exp_width = issue_exp_width_q;
  assign issue_man_width = issue_man_width_q;
  assign issue_delta_widths = issue_delta_widths_q;
  assign error_set = error_set_q;
  assign count_nonzeros = count_nonzeros_q;
  assign count_block = issue_close_q;
  assign load_request = load_request_q;
  assign load_dictionary = load_dictionary_q;
  assign load_window = load_window_q;

endmodule
