// Result FIFO with the registered result port and its credit return.
module bugle_result_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,
  output logic        credit_return
);

  localparam int DEPTH = bugle_pkg::RESULT_FIFO_DEPTH;
  localparam int POINTER_BITS = 6;

  // OCCUPANCY
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic fifo_full;
  logic fifo_nonempty;
  logic read;

  assign fifo_full = (stored == POINTER_BITS'(DEPTH));
  assign fifo_nonempty = (stored != '0);

  // res_tready arrives late from the pin and passes through only this gate on
  // its way to the output register and the read side.
  assign read = fifo_nonempty & ~port_rst & (res_tready | ~res_tvalid);

  // POINTERS
  logic [POINTER_BITS-1:0] stored_if_read;
  logic [POINTER_BITS-1:0] stored_if_held;

  assign stored_if_read = write_valid ? stored : stored - 1'b1;
  assign stored_if_held = write_valid ? stored + 1'b1 : stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= read ? stored_if_read : stored_if_held;
    end
  end

  // STORAGE
  logic [63:0] entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic [63:0] data_q;

    assign entry_write = write_valid & (write_pointer == POINTER_BITS'(entry));

    bugle_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry_data[entry] = data_q;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      res_tdata <= '0;
    end else if (read) begin
      res_tdata <= entry_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      res_tvalid <= 1'b0;
    end else begin
      res_tvalid <= fifo_nonempty | (res_tvalid & ~res_tready);
    end
  end

  assign res_tlast = 1'b1;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= res_tvalid & res_tready;
    end
  end

  // ASSERTIONS
  // An immediate assertion on the clock edge, because Icarus has no concurrent ones.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && fifo_full));
    end
  end

endmodule
