// Register ring node and its queues to the core

module sdm_ring (
  input  logic        ring_clock,
  input  logic        ring_rst_n,
  input  logic        core_reset_ring,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        queue_rst_n,
  input  logic        scan_en,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_last,
  input  logic        request_ready,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  logic        push;
  logic        push_write;
  logic        push_last;
  logic [15:0] push_address;
  logic [31:0] push_data;
  logic        answer_valid;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic        answer_pop;

  sdm_ring_node u_node (
    .clk             (ring_clock),
    .rst_n           (ring_rst_n),
    .core_reset      (core_reset_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .push            (push),
    .push_write      (push_write),
    .push_last       (push_last),
    .push_address    (push_address),
    .push_data       (push_data),
    .response_valid  (answer_valid),
    .response_status (answer_status),
    .response_data   (answer_data),
    .response_pop    (answer_pop)
  );

  // Queue requests to the core. The core empties it while its reset is
  // active, because the ring side keeps its pointer through a core reset.
  sdm_afifo #(
    .WIDTH        (50),
    .ADDRESS_BITS (2)
  ) u_request (
    .write_clk    (ring_clock),
    .write_rst_n  (ring_rst_n),
    .scan_en      (scan_en),
    .write_enable (push),
    .write_data   ({push_write, push_last, push_address, push_data}),
    .read_clk     (clk),
    .read_rst_n   (queue_rst_n),
    .read_enable  (request_ready),
    .read_flush   (~rst_n),
    .read_valid   (request_valid),
    .read_data    ({request_write, request_last, request_address, request_data})
  );

  // Queue responses to the ring, one per request
  sdm_afifo #(
    .WIDTH        (34),
    .ADDRESS_BITS (1)
  ) u_response (
    .write_clk    (clk),
    .write_rst_n  (queue_rst_n),
    .scan_en      (scan_en),
    .write_enable (response_valid),
    .write_data   ({response_status, response_data}),
    .read_clk     (ring_clock),
    .read_rst_n   (ring_rst_n),
    .read_enable  (answer_pop),
    .read_flush   (1'b0),
    .read_valid   (answer_valid),
    .read_data    ({answer_status, answer_data})
  );

endmodule
