// Dual-clock FIFO with a Gray write pointer

module sdm_afifo #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 2
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  input  logic             read_flush,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  logic [ADDRESS_BITS:0]   write_pointer;
  logic [ADDRESS_BITS:0]   write_next;
  logic [ADDRESS_BITS:0]   write_gray;
  logic [ADDRESS_BITS:0]   write_gray_read;
  logic [ADDRESS_BITS:0]   write_pointer_read;
  logic [ADDRESS_BITS:0]   read_pointer;
  logic [DEPTH-1:0]        entry_clock;
  logic [WIDTH-1:0]        entry [DEPTH];

  // Advance the write pointer and its Gray copy together
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Check that the Gray write pointer steps in one bit
  write_gray_step: assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1)
    ((write_gray ^ $past(write_gray)) & ((write_gray ^ $past(write_gray)) - 1'b1)) == '0);

  // Load one entry per write through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sdm_icg u_gate (
      .clk         (write_clk),
      .enable      (write_enable & (write_pointer[ADDRESS_BITS-1:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // Synchronize the Gray write pointer into the read clock. This replaces the
  // asynchronous pointer comparison of "Basic asynchronous FIFO with two
  // clocks" (Description section), whose latch static timing can't clear.
  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_sync
    sdm_sync u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_read[i])
    );
  end

  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_binary
    assign write_pointer_read[i] = ^write_gray_read[ADDRESS_BITS:i];
  end

  // Read in order, or drop everything seen so far
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
    end else if (read_flush) begin
      read_pointer <= write_pointer_read;
    end else if (read_enable & read_valid) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign read_valid = read_pointer != write_pointer_read;
  assign read_data = entry[read_pointer[ADDRESS_BITS-1:0]];

endmodule
