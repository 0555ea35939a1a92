// Register ring node

module sdm_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        push,
  output logic        push_write,
  output logic        push_last,
  output logic [15:0] push_address,
  output logic [31:0] push_data,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data,
  output logic        response_pop
);

  localparam logic [7:0] STATUS_OK        = 8'h00;
  localparam logic [7:0] STATUS_NOT_READY = 8'h01;
  localparam logic [7:0] STATUS_BAD_FRAME = 8'h04;

  localparam logic [1:0] PHASE_ADDRESS_HIGH = 2'd0;
  localparam logic [1:0] PHASE_ADDRESS_LOW  = 2'd1;
  localparam logic [1:0] PHASE_DATA         = 2'd2;
  localparam logic [1:0] PHASE_OVERLONG     = 2'd3;

  logic [2:0][7:0] data_line;
  logic [3:0]  frame_line;
  logic [7:0]  data;
  logic        frame;
  logic        in_frame;
  logic        forwarding;
  logic        taking;
  logic        header;
  logic        take_header;
  logic        frame_end;
  logic        busy;
  logic        forward_now;
  logic [7:0]  forward_byte;
  logic        start_own;
  logic        start_response;
  logic        can_start;
  logic        fault_now;
  logic [7:0]  merged_status;

  logic        request_write;
  logic [1:0]  phase;
  logic [1:0]  byte_index;
  logic [15:0] address;
  logic [31:0] word;
  logic        word_ready;
  logic        end_ready;
  logic        any_word;
  logic        leftover;
  logic        fault;
  logic        awaiting;
  logic        answer;
  logic [7:0]  answer_status;

  logic [2:0]  send_count;
  logic [39:0] send_shift;
  logic        out_own;

  // Delay the inputs by three cycles, as long as the ring reset synchronizer
  // can take to release, so that a frame that starts in the first cycle after
  // the release reaches the node whole. Neither line has a reset, and the
  // frame line keeps one bit more, so that the node sees a header only where
  // the frame bit rises and never inside a frame that began during the reset.
  always_ff @(posedge clk) begin
    data_line <= {data_line[1:0], ring_in_data};
    frame_line <= {frame_line[2:0], ring_in_frame};
  end

  assign data = data_line[2];
  assign frame = frame_line[2];
  assign in_frame = frame_line[3];

  // Classify the incoming byte. The node's own response holds the output for
  // its six bytes and the idle cycle after them, and a frame that starts in
  // that time is lost, so frames on the output stay apart.
  assign header = frame & ~in_frame;
  assign frame_end = taking & ~frame;
  assign busy = (send_count != 3'd0) | out_own;
  assign take_header = header & ~busy & ~data[7] & (data[5:0] == 6'd0);
  assign fault_now = fault | core_reset;

  // Forward other nodes' frames, one hop nearer
  always_comb begin
    forward_now = 1'b0;
    forward_byte = data;
    if (header & ~busy) begin
      if (data[7]) begin
        forward_now = 1'b1;
      end else if (data[5:0] != 6'd0) begin
        forward_now = 1'b1;
        forward_byte = {data[7:6], data[5:0] - 6'd1};
      end
    end else if (forwarding & frame) begin
      forward_now = 1'b1;
    end
  end

  // Start an own answer or the core's response when the output is free
  assign can_start = ~busy & ~ring_out_frame & ~forward_now;
  assign start_own = can_start & answer;
  assign start_response = can_start & ~answer & awaiting & response_valid & ~fault_now;

  // Drop a core response that no request waits for
  assign response_pop = response_valid & (start_response | ~awaiting);

  // Report leftover bytes once the words are done
  assign merged_status = ((response_status == 2'd0) & leftover) ? STATUS_BAD_FRAME : {6'd0, response_status};

  // Track frames on the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
      taking <= 1'b0;
    end else begin
      if (header) begin
        forwarding <= ~busy & (data[7] | (data[5:0] != 6'd0));
        taking <= take_header;
      end else if (~frame) begin
        forwarding <= 1'b0;
        taking <= 1'b0;
      end
    end
  end

  // Collect the address and the words of a request to this node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      phase <= PHASE_ADDRESS_HIGH;
      byte_index <= 2'd0;
      word_ready <= 1'b0;
      any_word <= 1'b0;
    end else begin
      word_ready <= 1'b0;
      if (take_header) begin
        request_write <= data[6];
        phase <= PHASE_ADDRESS_HIGH;
        byte_index <= 2'd0;
        any_word <= 1'b0;
      end else if (taking & frame) begin
        case (phase)
          PHASE_ADDRESS_HIGH: begin
            phase <= PHASE_ADDRESS_LOW;
          end
          PHASE_ADDRESS_LOW: begin
            phase <= PHASE_DATA;
          end
          PHASE_DATA: begin
            if (request_write) begin
              byte_index <= byte_index + 2'd1;
              if (byte_index == 2'd3) begin
                word_ready <= ~fault_now;
                any_word <= any_word | ~fault_now;
              end
            end else begin
              phase <= PHASE_OVERLONG;
            end
          end
          default: begin
            phase <= PHASE_OVERLONG;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taking & frame & (phase == PHASE_ADDRESS_HIGH)) begin
      address[15:8] <= data;
    end else if (taking & frame & (phase == PHASE_ADDRESS_LOW)) begin
      address[7:0] <= data;
    end else if (word_ready) begin
      address <= address + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (taking & frame & (phase == PHASE_DATA)) begin
      word <= {word[23:0], data};
    end
  end

  // Queue a word in the cycle after it is complete, and the end of a frame
  // after its last byte. The ring brings at most one word in four cycles and
  // the core drains the queue within a few of its own, so it never fills.
  assign push = word_ready | end_ready;
  assign push_write = request_write;
  assign push_last = end_ready;
  assign push_address = address;
  assign push_data = word;

  // Decide the answer of a request at its end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_ready <= 1'b0;
      leftover <= 1'b0;
      fault <= 1'b0;
      awaiting <= 1'b0;
      answer <= 1'b0;
      answer_status <= STATUS_OK;
    end else begin
      end_ready <= 1'b0;
      if (take_header) begin
        fault <= core_reset;
        awaiting <= 1'b0;
        answer <= 1'b0;
      end else if (frame_end) begin
        fault <= fault_now;
        if (fault_now) begin
          answer <= 1'b1;
          answer_status <= STATUS_NOT_READY;
        end else if (request_write ? any_word : (phase == PHASE_DATA)) begin
          end_ready <= 1'b1;
          awaiting <= 1'b1;
          leftover <= request_write & (byte_index != 2'd0);
        end else begin
          answer <= 1'b1;
          answer_status <= STATUS_BAD_FRAME;
        end
      end else if (awaiting & fault_now) begin
        fault <= 1'b1;
        awaiting <= 1'b0;
        answer <= 1'b1;
        answer_status <= STATUS_NOT_READY;
      end else if (start_own | start_response) begin
        fault <= 1'b0;
        awaiting <= 1'b0;
        answer <= 1'b0;
      end else begin
        fault <= fault_now & (taking | awaiting);
      end
    end
  end

  // Send the response, header first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_count <= 3'd0;
      out_own <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (start_own | start_response) begin
      send_count <= 3'd5;
      out_own <= 1'b1;
      ring_out_frame <= 1'b1;
      ring_out_data <= {1'b1, request_write, 6'd0};
    end else if (send_count != 3'd0) begin
      send_count <= send_count - 3'd1;
      out_own <= 1'b1;
      ring_out_frame <= 1'b1;
      ring_out_data <= send_shift[39:32];
    end else begin
      out_own <= 1'b0;
      ring_out_frame <= forward_now;
      ring_out_data <= forward_now ? forward_byte : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_own) begin
      send_shift <= {answer_status, 32'd0};
    end else if (start_response) begin
      send_shift <= {merged_status, response_data};
    end else if (send_count != 3'd0) begin
      send_shift <= {send_shift[31:0], 8'd0};
    end
  end

endmodule
