// Transform sequencer, twiddle table and butterflies

module sdm_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fft_go,
  output logic        fft_start,
  output logic        fft_done,
  output logic        idle,
  output logic        transform_read,
  output logic        transform_read_y,
  output logic        transform_pair,
  output logic        transform_swap,
  output logic [7:0]  transform_x_address,
  output logic [7:0]  transform_y_address,
  output logic        transform_select,
  input  logic [63:0] operand_x,
  input  logic [63:0] operand_y,
  output logic        transform_write,
  output logic        transform_write_pair,
  output logic        transform_write_swap,
  output logic [7:0]  transform_write_x_address,
  output logic [7:0]  transform_write_y_address,
  output logic [63:0] result_x,
  output logic [63:0] result_y,
  input  logic        twiddle_enable,
  input  logic        twiddle_write,
  input  logic [7:0]  twiddle_address,
  input  logic [31:0] twiddle_write_data,
  output logic [31:0] twiddle_read_data
);

  // Cycles after the issue register: write request 8, done 10, one after the port 0 write
  localparam int WRITE_DELAY = 8;
  localparam int DONE_DELAY = 10;

  logic       running;
  logic       inverse;
  logic [3:0] stage;
  logic       pair;
  logic [7:0] index;
  logic       final_step;

  logic [8:0] low_mask;
  logic [8:0] bit_mask;
  logic [3:0] twiddle_shift;
  logic [8:0] forward_x;
  logic [4:0] point_x;
  logic [8:0] inverse_x;
  logic [8:0] address_x;
  logic [8:0] address_y;
  logic [7:0] twiddle_index;

  logic       issue_valid;
  logic       issue_last;
  logic       issue_pair;
  logic       issue_swap;
  logic       issue_inverse;
  logic       issue_zero_y;
  logic [7:0] issue_twiddle;
  logic [7:0] issue_x_address;
  logic [7:0] issue_y_address;

  logic [WRITE_DELAY-1:0] valid_delay;
  logic [DONE_DELAY-1:0]  last_delay;
  logic [WRITE_DELAY-1:0] pair_delay;
  logic [WRITE_DELAY-1:0] swap_delay;
  logic [2:0]             inverse_delay;
  logic [2:0]             zero_y_delay;
  logic [7:0]             twiddle_delay;
  logic [WRITE_DELAY-1:0][7:0] x_address_delay;
  logic [WRITE_DELAY-1:0][7:0] y_address_delay;

  logic        twiddle_read;
  logic [7:0]  twiddle_read_address;
  logic [31:0] twiddle_word;
  logic [31:0] twiddle_register;

  // Walk forward stages 1 to 9, then inverse stages 1 to 5, each over pair 0 then pair 1
  // The operand bit moves down from address bit 8 in the forward stages and up from point bit 0 in the inverse
  assign final_step = inverse & (stage == 4'd5) & pair & (index == 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fft_start <= 1'b0;
      inverse <= 1'b0;
      stage <= 4'd1;
      pair <= 1'b0;
      index <= 8'd0;
      bit_mask <= 9'h100;
      low_mask <= 9'h0ff;
      twiddle_shift <= 4'd0;
    end else begin
      fft_start <= ~running & idle & fft_go;
      if (~running) begin
        running <= idle & fft_go;
        inverse <= 1'b0;
        stage <= 4'd1;
        pair <= 1'b0;
        index <= 8'd0;
        bit_mask <= 9'h100;
        low_mask <= 9'h0ff;
        twiddle_shift <= 4'd0;
      end else begin
        index <= index + 8'd1;
        if (index == 8'hff) begin
          pair <= ~pair;
          if (pair) begin
            if (final_step) begin
              running <= 1'b0;
            end else if (~inverse & (stage == 4'd9)) begin
              inverse <= 1'b1;
              stage <= 4'd1;
              bit_mask <= 9'h001;
              low_mask <= 9'h000;
              twiddle_shift <= 4'd8;
            end else if (~inverse) begin
              stage <= stage + 4'd1;
              bit_mask <= bit_mask >> 1;
              low_mask <= low_mask >> 1;
              twiddle_shift <= twiddle_shift + 4'd1;
            end else begin
              stage <= stage + 4'd1;
              bit_mask <= bit_mask << 1;
              low_mask <= {low_mask[7:0], 1'b1};
              twiddle_shift <= twiddle_shift - 4'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else if (~running & idle & fft_go) begin
      idle <= 1'b0;
    end else if (fft_done) begin
      idle <= 1'b1;
    end
  end

  // Insert the operand bit into the index, point p of segment g sits at {p[4:1], bitrev4(g), p[0]}
  assign forward_x = ({index, 1'b0} & ~(low_mask | bit_mask)) | ({1'b0, index} & low_mask);
  assign point_x = ({index[3:0], 1'b0} & ~(low_mask[4:0] | bit_mask[4:0])) | ({1'b0, index[3:0]} & low_mask[4:0]);
  assign inverse_x = {point_x[4:1], index[4], index[5], index[6], index[7], point_x[0]};
  assign address_x = inverse ? inverse_x : forward_x;
  assign address_y = inverse ? inverse_x | {bit_mask[4:1], 4'd0, bit_mask[0]} : forward_x | bit_mask;
  assign twiddle_index = (inverse ? {4'd0, index[3:0]} : index) << twiddle_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= running;
      issue_last <= running & final_step;
    end
  end

  // The operands of a butterfly differ in one bit, so x lies in bank parity(index) xor pair
  always_ff @(posedge clk) begin
    issue_pair <= pair;
    issue_swap <= (^index) ^ pair;
    issue_inverse <= inverse;
    issue_zero_y <= inverse & (stage == 4'd1);
    issue_twiddle <= twiddle_index;
    issue_x_address <= 8'(address_x >> 1);
    issue_y_address <= 8'(address_y >> 1);
  end

  assign transform_read = issue_valid;
  assign transform_read_y = ~issue_zero_y;
  assign transform_pair = issue_pair;
  assign transform_swap = issue_swap;
  assign transform_x_address = issue_x_address;
  assign transform_y_address = issue_y_address;

  // Follow each read to its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      last_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[WRITE_DELAY-2:0], issue_valid};
      last_delay <= {last_delay[DONE_DELAY-2:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    pair_delay <= {pair_delay[WRITE_DELAY-2:0], issue_pair};
    swap_delay <= {swap_delay[WRITE_DELAY-2:0], issue_swap};
    inverse_delay <= {inverse_delay[1:0], issue_inverse};
    zero_y_delay <= {zero_y_delay[1:0], issue_zero_y};
    twiddle_delay <= issue_twiddle;
    x_address_delay <= {x_address_delay[WRITE_DELAY-2:0], issue_x_address};
    y_address_delay <= {y_address_delay[WRITE_DELAY-2:0], issue_y_address};
  end

  assign fft_done = last_delay[DONE_DELAY-1];

  assign transform_select = swap_delay[2];

  assign transform_write = valid_delay[WRITE_DELAY-1];
  assign transform_write_pair = pair_delay[WRITE_DELAY-1];
  assign transform_write_swap = swap_delay[WRITE_DELAY-1];
  assign transform_write_x_address = x_address_delay[WRITE_DELAY-1];
  assign transform_write_y_address = y_address_delay[WRITE_DELAY-1];

  // Twiddle read: address at 1, table at 2, read register at 3, butterfly register at 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_read <= 1'b0;
    end else begin
      twiddle_read <= valid_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    twiddle_read_address <= twiddle_delay;
    twiddle_register <= twiddle_word;
  end

  sdm_sram_256x32 u_twiddle (
    .clk              (clk),
    .test_enable      (scan_en),
    .port0_enable     (twiddle_enable),
    .port0_write      (twiddle_write),
    .port0_mask       (4'hf),
    .port0_address    (twiddle_address),
    .port0_write_data (twiddle_write_data),
    .port0_read_data  (twiddle_read_data),
    .port1_enable     (twiddle_read),
    .port1_address    (twiddle_read_address),
    .port1_read_data  (twiddle_word)
  );

  // Butterfly 0 on the even core of the pair, butterfly 1 on the odd core
  for (genvar b = 0; b < 2; b++) begin : g_butterfly
    sdm_bfly u_bfly (
      .clk       (clk),
      .inverse   (inverse_delay[2]),
      .zero_y    (zero_y_delay[2]),
      .operand_x (operand_x[32*b +: 32]),
      .operand_y (operand_y[32*b +: 32]),
      .twiddle   (twiddle_register),
      .result_x  (result_x[32*b +: 32]),
      .result_y  (result_y[32*b +: 32])
    );
  end

endmodule
