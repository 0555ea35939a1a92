// Strain combiner

module sdm_comb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] matrix,
  input  logic         strain_valid,
  input  logic [15:0]  strain,
  input  logic         strain_edge,
  input  logic [1:0]   strain_core,
  input  logic [3:0]   strain_segment,
  input  logic [7:0]   strain_sequence,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_first,
  output logic         word_last,
  output logic         idle,
  output logic         sweep_done
);

  logic        busy;
  logic [3:0]  step;
  logic [1:0]  row;
  logic [1:0]  core;
  logic        final_step;
  logic        rotate;
  logic [15:0] factor;
  logic [30:0] addend;
  logic [1:0]  select_row;
  logic [1:0]  select_core;
  logic [15:0] coefficient;
  logic [33:0] term;
  logic [33:0] base;
  logic [33:0] sum;
  logic [33:0] total0;
  logic [11:0] fraction0;
  logic [11:0] fraction1;
  logic [11:0] fraction2;
  logic [21:0] whole0;
  logic [21:0] whole1;
  logic [21:0] whole2;
  logic [3:0]  edges;
  logic [3:0]  segment;
  logic [7:0]  sequence_number;
  logic        sum_fraction_clock;
  logic        sum_whole_clock;
  logic        ring_fraction_clock;
  logic        ring_whole_clock;
  logic [15:0] kappa_x;
  logic [15:0] kappa_y;
  logic [15:0] twist;

  // Run 16 shift-add steps for each of the three rows of one strain
  // Strains come at least 96 cycles apart, so one strain always finishes before the next.
  assign final_step = step == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      row <= 2'd0;
      rotate <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      rotate <= busy && step == 4'd14;
      word_valid <= busy && final_step && row == 2'd2 && core == 2'd3;
      if (strain_valid) begin
        busy <= 1'b1;
        step <= 4'd0;
        row <= 2'd0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (final_step) begin
          row <= row + 2'd1;
          if (row == 2'd2) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strain_valid) begin
      core <= strain_core;
      edges[strain_core] <= strain_edge;
      segment <= strain_segment;
      sequence_number <= strain_sequence;
    end
  end

  // Select M[i][c] for the row that starts next
  assign select_row = strain_valid ? 2'd0 : row + 2'd1;
  assign select_core = strain_valid ? strain_core : core;

  always_comb begin
    coefficient = matrix[15:0];
    for (int index = 0; index < 12; index++) begin
      if ({select_row, select_core} == 4'(index)) begin
        coefficient = matrix[16 * index +: 16];
      end
    end
  end

  // Rotate the strain bits and shift the coefficient up
  always_ff @(posedge clk) begin
    if (strain_valid) begin
      factor <= strain;
    end else if (busy) begin
      factor <= {factor[0], factor[15:1]};
    end
    if (strain_valid || final_step) begin
      addend <= {{15{coefficient[15]}}, coefficient};
    end else begin
      addend <= {addend[29:0], 1'b0};
    end
  end

  // Add the shifted coefficient, subtracting at the sign bit, and start core 0 from the rounding constant
  assign term = factor[0] ? {{3{addend[30]}}, addend} : 34'd0;
  assign base = (core == 2'd0 && step == 4'd0) ? 34'd2048 : total0;
  assign sum = final_step ? base - term : base + term;

  // Keep the three row sums in a ring, the working one in front
  // The fraction bits of the sums sit by the adder and the whole bits by the output word, so each part has clock gates of its own.
  sdm_icg u_sum_fraction_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (sum_fraction_clock)
  );

  sdm_icg u_sum_whole_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (sum_whole_clock)
  );

  sdm_icg u_ring_fraction_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (ring_fraction_clock)
  );

  sdm_icg u_ring_whole_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (ring_whole_clock)
  );

  always_ff @(posedge sum_fraction_clock) begin
    fraction0 <= final_step ? fraction1 : sum[11:0];
  end

  always_ff @(posedge sum_whole_clock) begin
    whole0 <= final_step ? whole1 : sum[33:12];
  end

  always_ff @(posedge ring_fraction_clock) begin
    fraction1 <= fraction2;
    fraction2 <= sum[11:0];
  end

  always_ff @(posedge ring_whole_clock) begin
    whole1 <= whole2;
    whole2 <= sum[33:12];
  end

  assign total0 = {whole0, fraction0};

  // Round, saturate and offer the word
  // The sums and tags hold from word_valid until the next strain, which is enough for the buffer's write.
  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == {7{value[15]}}) begin
      saturate = value[15:0];
    end else begin
      saturate = value[21] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  assign kappa_x = saturate(whole0);
  assign kappa_y = saturate(whole1);
  assign twist = saturate(whole2);

  assign word_data = {edges, sequence_number, segment, twist, kappa_y, kappa_x};
  assign word_first = segment == 4'd0;
  assign word_last = segment == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      idle <= 1'b1;
    end else begin
      sweep_done <= word_valid && word_last;
      idle <= !busy && !word_valid && !strain_valid;
    end
  end

endmodule
