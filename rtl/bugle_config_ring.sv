// Configuration ring with its status counters and the crossings between ring_clk and clk.
module bugle_config_ring (
  input  logic clk,
  input  logic core_rst,
  input  logic ring_clk,
  input  logic ring_rst,

  input  logic ring_in,
  output logic ring_out,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,

  input  logic [7:0] error_set,
  input  logic [2:0] count_nonzeros,
  input  logic count_row,
  input  logic count_block,

  output logic config_enable,
  output logic config_clear
);

  localparam int RING_BITS = 112;
  localparam int STATUS_BITS = 104;
  localparam logic [1:0] CONFIG_RESET = 2'b01;   // clear 0, enable 1

  // CROSSING SIGNALS
  logic request_q;                        // ring_clk
  logic [1:0] config_word_q;              // ring_clk
  logic acknowledge_q;                    // clk
  logic [STATUS_BITS-1:0] snapshot_q;     // clk
  logic request_seen;
  logic acknowledge_seen;

  // RING DOMAIN: SHIFT REGISTER AND CONFIGURATION
  logic [RING_BITS-1:0] ring_q;
  logic [1:0] config_q;
  logic [STATUS_BITS-1:0] status_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_q <= {{(RING_BITS-2){1'b0}}, CONFIG_RESET};
      config_q <= CONFIG_RESET;
    end else if (ring_capture) begin
      ring_q <= {status_q, 6'b000000, config_q};
    end else if (ring_shift) begin
      ring_q <= {ring_in, ring_q[RING_BITS-1:1]};
    end else if (ring_update) begin
      config_q <= ring_q[1:0];
    end
  end

  assign ring_out = ring_q[0];

  // RING DOMAIN: HANDSHAKE
  // Each completed round takes the core's snapshot, loads the next configuration word and
  // starts the next round, so both held words change only while the other side is not looking.
  // The request and the acknowledge synchroniser both leave a ring reset at 0, so the first
  // round ends at once without an answer from the core. snapshot_valid_q keeps the status
  // word at zero until a round that the core answered has ended.
  logic round_done;
  logic snapshot_valid_q;

  assign round_done = acknowledge_seen == request_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_q <= 1'b0;
      config_word_q <= CONFIG_RESET;
      status_q <= '0;
      snapshot_valid_q <= 1'b0;
    end else if (round_done) begin
      request_q <= !request_q;
      config_word_q <= config_q;
      snapshot_valid_q <= 1'b1;
      if (snapshot_valid_q) begin
        status_q <= snapshot_q;
      end
    end
  end

  // CORE DOMAIN: STATUS INPUTS
  logic [7:0] error_set_q;
  logic [2:0] count_nonzeros_q;
  logic count_row_q;
  logic count_block_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_set_q <= '0;
      count_nonzeros_q <= '0;
      count_row_q <= 1'b0;
      count_block_q <= 1'b0;
    end else begin
      error_set_q <= error_set;
      count_nonzeros_q <= count_nonzeros;
      count_row_q <= count_row;
      count_block_q <= count_block;
    end
  end

  // CORE DOMAIN: ERROR BITS AND COUNTERS
  logic [7:0] errors_q;
  logic [31:0] nonzero_count_q;
  logic [31:0] row_count_q;
  logic [31:0] block_count_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      errors_q <= '0;
      nonzero_count_q <= '0;
      row_count_q <= '0;
      block_count_q <= '0;
    end else begin
      errors_q <= config_clear ? 8'h00 : (errors_q | error_set_q);
      nonzero_count_q <= nonzero_count_q + 32'(count_nonzeros_q);
      row_count_q <= row_count_q + 32'(count_row_q);
      block_count_q <= block_count_q + 32'(count_block_q);
    end
  end

  // CORE DOMAIN: HANDSHAKE
  // The core's side of the handshake is left out of the core reset, so a core reset never
  // disturbs a round in flight. config_valid_q masks the copied word until the first round
  // after a core reset has refreshed it.
  logic round_start;
  logic [1:0] config_copy_q;
  logic config_valid_q;

  bugle_sync_bit u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(request_q),
    .data_out(request_seen)
  );

  assign round_start = request_seen != acknowledge_q;

  always_ff @(posedge clk) begin
    if (round_start) begin
      acknowledge_q <= request_seen;
      config_copy_q <= config_word_q;
      snapshot_q <= {block_count_q, row_count_q, nonzero_count_q, errors_q};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      config_valid_q <= 1'b0;
    end else if (round_start) begin
      config_valid_q <= 1'b1;
    end
  end

  assign config_enable = config_copy_q[0] & config_valid_q;
  assign config_clear = config_copy_q[1] & config_valid_q;

  // RING DOMAIN: ACKNOWLEDGE
  bugle_sync_bit u_acknowledge_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .data_in(acknowledge_q),
    .data_out(acknowledge_seen)
  );

endmodule
