// Sample store, crossbars and ping-pong control

module sdm_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        fill_free,
  input  logic        capture_start,
  input  logic        capture_abort,
  input  logic        capture_done,
  input  logic        sample_write,
  input  logic [8:0]  sample_index,
  input  logic [63:0] sample_data,
  output logic        fft_go,
  input  logic        fft_start,
  input  logic        fft_done,
  input  logic        transform_read,
  input  logic        transform_read_y,
  input  logic        transform_pair,
  input  logic        transform_swap,
  input  logic [7:0]  transform_x_address,
  input  logic [7:0]  transform_y_address,
  input  logic        transform_select,
  output logic [63:0] operand_x,
  output logic [63:0] operand_y,
  input  logic        transform_write,
  input  logic        transform_write_pair,
  input  logic        transform_write_swap,
  input  logic [7:0]  transform_write_x_address,
  input  logic [7:0]  transform_write_y_address,
  input  logic [63:0] result_x,
  input  logic [63:0] result_y,
  output logic        corr_go,
  output logic        corr_half,
  output logic [7:0]  corr_sequence,
  input  logic        corr_start,
  input  logic        corr_done,
  input  logic        corr_read,
  input  logic [1:0]  corr_read_core,
  input  logic [8:0]  corr_read_address,
  output logic [31:0] corr_read_data,
  output logic        halves_free
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    CAPTURED,
    TRANSFORMING,
    TRANSFORMED,
    CORRELATING
  } half_state_t;

  half_state_t state [2];
  logic [7:0]  sequence_number [2];
  logic [7:0]  captures;
  logic        fill_half;
  logic        transform_half;
  logic        next_fill;

  logic        sample_parity;
  logic        corr_parity;
  logic [2:0]  corr_bank;
  logic [2:0]  corr_bank_delay [3];

  logic [31:0] read_data [8];

  // Halves in capture order: the filler, the transform and the correlator each follow their own pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      transform_half <= 1'b0;
      corr_half <= 1'b0;
      captures <= 8'd0;
    end else begin
      if (capture_done) begin
        fill_half <= ~fill_half;
        captures <= captures + 8'd1;
      end
      if (fft_done) begin
        transform_half <= ~transform_half;
      end
      if (corr_done) begin
        corr_half <= ~corr_half;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[h] <= FREE;
      end else if (capture_start && fill_half == h) begin
        state[h] <= FILLING;
      end else if (capture_abort && fill_half == h) begin
        state[h] <= FREE;
      end else if (capture_done && fill_half == h) begin
        state[h] <= CAPTURED;
      end else if (fft_start && transform_half == h) begin
        state[h] <= TRANSFORMING;
      end else if (fft_done && transform_half == h) begin
        state[h] <= TRANSFORMED;
      end else if (corr_start && corr_half == h) begin
        state[h] <= CORRELATING;
      end else if (corr_done && corr_half == h) begin
        state[h] <= FREE;
      end
    end

    // Sequence number of the sweep in this half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_number[h] <= 8'd0;
      end else if (capture_done && fill_half == h) begin
        sequence_number[h] <= captures;
      end
    end
  end

  // A capture in progress sends the next one to the other half
  assign next_fill = (state[fill_half] == FILLING) ? ~fill_half : fill_half;
  assign fill_free = state[next_fill] == FREE;
  assign fft_go = state[transform_half] == CAPTURED;
  assign corr_go = state[corr_half] == TRANSFORMED;
  assign corr_sequence = sequence_number[corr_half];
  assign halves_free = (state[0] == FREE) & (state[1] == FREE);

  // Word a of core c lies in bank 4 half + 2 c[0] + (parity(a) xor c[1]) at address {c[1], a[8:1]}
  assign sample_parity = ^sample_index;
  assign corr_parity = ^corr_read_address;
  assign corr_bank = {corr_half, corr_read_core[0], corr_parity ^ corr_read_core[1]};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam logic HALF = 1'(b / 4);
    localparam int GROUP = b / 2 % 2;
    localparam logic SIDE = 1'(b % 2);

    logic        corr_hit;
    logic        transform_hit;
    logic        sample_hit;
    logic        result_hit;
    logic        sample_core_high;
    logic [1:0]  sample_core;

    logic        read_enable;
    logic [8:0]  read_address;
    logic        read_pending;
    logic        read_clock;
    logic [31:0] read_word;
    logic [31:0] read_register;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic [31:0] port0_unused;

    // Port 1: correlator or butterfly read
    assign corr_hit = corr_read & (corr_bank == 3'(b));
    assign transform_hit = transform_read & (transform_half == HALF) & ((transform_swap == SIDE) | transform_read_y);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        read_enable <= corr_hit | transform_hit;
        read_pending <= read_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (corr_hit) begin
        read_address <= {corr_read_core[1], corr_read_address[8:1]};
      end else if (transform_swap == SIDE) begin
        read_address <= {transform_pair, transform_x_address};
      end else begin
        read_address <= {transform_pair, transform_y_address};
      end
    end

    // Port 0: sample or butterfly result write
    // Banks 2 apart hold equal write registers, kept apart so that each sits beside its macro
    assign sample_hit = sample_write & (fill_half == HALF);
    assign result_hit = transform_write & (transform_half == HALF);
    assign sample_core_high = sample_parity ^ SIDE;
    assign sample_core = {sample_core_high, 1'(GROUP)};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= sample_hit | result_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (sample_hit) begin
        write_address <= {sample_core_high, sample_index[8:1]};
        write_data <= {16'd0, sample_data[16*sample_core +: 16]};
      end else if (transform_write_swap == SIDE) begin
        write_address <= {transform_write_pair, transform_write_x_address};
        write_data <= result_x[32*GROUP +: 32];
      end else begin
        write_address <= {transform_write_pair, transform_write_y_address};
        write_data <= result_y[32*GROUP +: 32];
      end
    end

    sdm_sram_512x32 u_bank (
      .clk              (clk),
      .test_enable      (scan_en),
      .port0_enable     (write_enable),
      .port0_write      (1'b1),
      .port0_mask       (4'hf),
      .port0_address    (write_address),
      .port0_write_data (write_data),
      .port0_read_data  (port0_unused),
      .port1_enable     (read_enable),
      .port1_address    (read_address),
      .port1_read_data  (read_word)
    );

    // Take the read data on the edge after the read, and only then
    sdm_icg u_read_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_register <= read_word;
    end

    assign read_data[b] = read_register;
  end

  // Read crossbar to the butterflies, one cycle from the bank read registers
  for (genvar g = 0; g < 2; g++) begin : g_operand
    assign operand_x[32*g +: 32] = read_data[{transform_half, 1'(g), transform_select}];
    assign operand_y[32*g +: 32] = read_data[{transform_half, 1'(g), ~transform_select}];
  end

  // Correlator read port: request at edge 0 into the bank address register, port 1 at edge 1,
  // bank read register at edge 2, and corr_read_data is taken by the correlator at edge 3
  always_ff @(posedge clk) begin
    corr_bank_delay[0] <= corr_bank;
    corr_bank_delay[1] <= corr_bank_delay[0];
    corr_bank_delay[2] <= corr_bank_delay[1];
  end

  assign corr_read_data = read_data[corr_bank_delay[2]];

endmodule
