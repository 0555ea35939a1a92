// Control and status registers

module sdm_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_active,
  input  logic         scan_en,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  input  logic         request_last,
  output logic         request_ready,
  output logic         response_valid,
  output logic [1:0]   response_status,
  output logic [31:0]  response_data,
  output logic         run,
  output logic         clk_sel,
  output logic         window_bypass,
  output logic [191:0] matrix,
  input  logic         clk_active,
  input  logic         switching,
  input  logic         capturing,
  input  logic         halves_free,
  input  logic         fft_idle,
  input  logic         corr_idle,
  input  logic         comb_idle,
  input  logic         sweep_done,
  input  logic         sweep_dropped,
  input  logic         sweep_aborted,
  input  logic         host_dropped,
  input  logic [15:0]  corr_busy_cycles,
  output logic         twiddle_enable,
  output logic         twiddle_write,
  output logic [7:0]   twiddle_address,
  output logic [31:0]  twiddle_write_data,
  input  logic [31:0]  twiddle_read_data,
  output logic         reference_enable,
  output logic         reference_write,
  output logic [8:0]   reference_address,
  output logic [31:0]  reference_write_data,
  input  logic [31:0]  reference_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'hAB5D0101;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_REFUSED     = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_TABLE_WAIT,
    STATE_TABLE_READ
  } state_t;

  state_t      state;
  logic        word_write;
  logic        word_last;
  logic [15:0] word_address;
  logic [31:0] word_data;
  logic [1:0]  frame_status;

  logic        in_range;
  logic        is_control;
  logic        is_loss;
  logic        is_matrix;
  logic        is_twiddle;
  logic        is_reference;
  logic        is_table;
  logic        tables_open;
  logic        control_refused;
  logic [1:0]  word_status;
  logic        execute_word;
  logic        execute_read;
  logic        execute_end;
  logic        table_read;
  logic        reading_reference;
  logic        table_write;
  logic [8:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] register_value;

  logic        idle;
  logic        matrix_write;
  logic [15:0] coefficient [12];
  logic [11:0] coefficient_clock;
  logic [31:0] sweeps_done;
  logic [31:0] sweeps_dropped;
  logic [31:0] sweeps_aborted;
  logic [31:0] host_sweeps_dropped;
  logic [2:0]  loss;
  logic [2:0]  loss_clear;

  // Decode the word in execution
  assign in_range = word_address[15:10] == 6'd0;
  assign is_control = word_address == 16'h0001;
  assign is_loss = word_address == 16'h0008;
  assign is_matrix = (word_address[15:4] == 12'h001) & (word_address[3:2] != 2'd3);
  assign is_twiddle = word_address[15:8] == 8'h01;
  assign is_reference = word_address[15:9] == 7'h01;
  assign is_table = is_matrix | is_twiddle | is_reference;
  assign tables_open = ~run & idle;
  assign control_refused = run & (word_data[1] != clk_sel);

  always_comb begin
    if (is_control) begin
      word_status = control_refused ? STATUS_REFUSED : STATUS_OK;
    end else if (is_loss) begin
      word_status = STATUS_OK;
    end else if (is_table) begin
      word_status = tables_open ? STATUS_OK : STATUS_REFUSED;
    end else begin
      word_status = STATUS_BAD_ADDRESS;
    end
  end

  assign execute_word = (state == STATE_EXECUTE) & ring_active & word_write & ~word_last;
  assign execute_end = (state == STATE_EXECUTE) & ring_active & word_write & word_last;
  assign execute_read = (state == STATE_EXECUTE) & ring_active & ~word_write;
  assign table_read = execute_read & (is_twiddle | is_reference);

  // Take one queued word at a time and drop the frame when the ring reset
  // arrives. A word takes effect on the edge after the one that takes it,
  // because a ring reset can reach the queue's pointer one edge before it
  // reaches ring_active, and such a word may not be real.
  assign request_ready = state == STATE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      frame_status <= STATUS_OK;
      response_valid <= 1'b0;
    end else if (~ring_active) begin
      state <= STATE_IDLE;
      frame_status <= STATUS_OK;
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (table_read) begin
            state <= STATE_TABLE_WAIT;
          end else begin
            state <= STATE_IDLE;
            response_valid <= word_last;
          end
          if (execute_word & (frame_status == STATUS_OK)) begin
            frame_status <= word_status;
          end
          if (word_last) begin
            frame_status <= STATUS_OK;
          end
        end
        STATE_TABLE_WAIT: begin
          state <= STATE_TABLE_READ;
        end
        default: begin
          state <= STATE_IDLE;
          response_valid <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_ready & request_valid) begin
      word_write <= request_write;
      word_last <= request_last;
      word_address <= request_address;
      word_data <= request_data;
    end
  end

  // Build the response. Unused addresses below 0x0400 read as 0.
  always_comb begin
    case (word_address[4:0])
      5'h00: register_value = IDENTIFIER;
      5'h01: register_value = {29'd0, window_bypass, clk_sel, run};
      5'h02: register_value = {28'd0, capturing, switching, clk_active, idle};
      5'h03: register_value = sweeps_done;
      5'h04: register_value = sweeps_dropped;
      5'h05: register_value = sweeps_aborted;
      5'h06: register_value = host_sweeps_dropped;
      5'h07: register_value = {16'd0, corr_busy_cycles};
      5'h08: register_value = {29'd0, loss};
      5'h10: register_value = {16'd0, coefficient[0]};
      5'h11: register_value = {16'd0, coefficient[1]};
      5'h12: register_value = {16'd0, coefficient[2]};
      5'h13: register_value = {16'd0, coefficient[3]};
      5'h14: register_value = {16'd0, coefficient[4]};
      5'h15: register_value = {16'd0, coefficient[5]};
      5'h16: register_value = {16'd0, coefficient[6]};
      5'h17: register_value = {16'd0, coefficient[7]};
      5'h18: register_value = {16'd0, coefficient[8]};
      5'h19: register_value = {16'd0, coefficient[9]};
      5'h1A: register_value = {16'd0, coefficient[10]};
      5'h1B: register_value = {16'd0, coefficient[11]};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (execute_end) begin
      response_status <= frame_status;
      response_data <= 32'd0;
    end else if (execute_read) begin
      response_status <= in_range ? STATUS_OK : STATUS_BAD_ADDRESS;
      response_data <= (word_address[15:5] == 11'd0) ? register_value : 32'd0;
    end else if (state == STATE_TABLE_READ) begin
      response_data <= reading_reference ? reference_read_data : twiddle_read_data;
    end
  end

  // Drive port 0 of the table SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_enable <= 1'b0;
      reference_enable <= 1'b0;
      table_write <= 1'b0;
      reading_reference <= 1'b0;
    end else begin
      twiddle_enable <= ((execute_word & tables_open) | execute_read) & is_twiddle;
      reference_enable <= ((execute_word & tables_open) | execute_read) & is_reference;
      table_write <= execute_word;
      if (table_read) begin
        reading_reference <= is_reference;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      table_address <= word_address[8:0];
      table_write_data <= word_data;
    end
  end

  assign twiddle_write = table_write;
  assign twiddle_address = table_address[7:0];
  assign twiddle_write_data = table_write_data;
  assign reference_write = table_write;
  assign reference_address = table_address;
  assign reference_write_data = table_write_data;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      clk_sel <= 1'b0;
      window_bypass <= 1'b0;
    end else if (execute_word & is_control & ~control_refused) begin
      run <= word_data[0];
      clk_sel <= word_data[1];
      window_bypass <= word_data[2];
    end
  end

  // Matrix, one clock gate per coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_write <= 1'b0;
    end else begin
      matrix_write <= execute_word & is_matrix & tables_open;
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_coefficient
    sdm_icg u_gate (
      .clk         (clk),
      .enable      (matrix_write & (word_address[3:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clock[i])
    );

    logic [15:0] stored;

    always_ff @(posedge coefficient_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 16'd0;
      end else begin
        stored <= word_data[15:0];
      end
    end

    assign coefficient[i] = stored;
    assign matrix[16*i+15:16*i] = stored;
  end

  // Status and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
      sweeps_done <= 32'd0;
      sweeps_dropped <= 32'd0;
      sweeps_aborted <= 32'd0;
      host_sweeps_dropped <= 32'd0;
    end else begin
      idle <= halves_free & fft_idle & corr_idle & comb_idle;
      if (sweep_done) begin
        sweeps_done <= sweeps_done + 32'd1;
      end
      if (sweep_dropped) begin
        sweeps_dropped <= sweeps_dropped + 32'd1;
      end
      if (sweep_aborted) begin
        sweeps_aborted <= sweeps_aborted + 32'd1;
      end
      if (host_dropped) begin
        host_sweeps_dropped <= host_sweeps_dropped + 32'd1;
      end
    end
  end

  // Loss flags, set by the counters' strobes and cleared by writing 1. A strobe
  // on the edge of the clearing write wins.
  assign loss_clear = {3{execute_word & is_loss}} & word_data[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss <= 3'd0;
    end else begin
      loss <= (loss & ~loss_clear) | {host_dropped, sweep_aborted, sweep_dropped};
    end
  end

endmodule
