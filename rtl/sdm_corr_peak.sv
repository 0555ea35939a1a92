// Correlation peak and interpolation

module sdm_corr_peak #(
  parameter int RESULTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [28:0] result,
  input  logic [3:0]  job_segment,
  input  logic [1:0]  job_core,
  input  logic [7:0]  job_sequence,
  output logic        strain_valid,
  output logic [15:0] strain,
  output logic        strain_edge,
  output logic [1:0]  strain_core,
  output logic [3:0]  strain_segment,
  output logic [7:0]  strain_sequence,
  output logic        idle
);

  localparam logic [4:0] LAST_RESULT = 5'(RESULTS - 1);

  logic [4:0]  result_index;
  logic        in_window;
  logic        higher;
  logic        leading;
  logic        want_later;
  logic [28:0] previous;
  logic [28:0] best;
  logic [28:0] earlier;
  logic [28:0] later;
  logic [3:0]  best_index;

  logic [3:0]  phase;
  logic        divider_enable;
  logic        divisor_clock;
  logic        remainder_clock;
  logic [29:0] denominator;
  logic [31:0] partial;
  logic [6:0]  low;
  logic [7:0]  quotient;
  logic        negative;

  logic [29:0] curvature;
  logic [29:0] span;
  logic [37:0] numerator;
  logic [31:0] difference;
  logic [30:0] remainder;
  logic        edge_peak;
  logic [8:0]  fraction;
  logic [15:0] lag_part;

  // Track the lags of one segment, -7 first
  assign in_window = result_index < 5'd15;
  assign higher = result > best;
  assign leading = result_index == 5'd0 || higher;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= 5'd0;
      want_later <= 1'b0;
    end else if (result_valid) begin
      result_index <= (result_index == LAST_RESULT) ? 5'd0 : result_index + 5'd1;
      if (in_window) begin
        want_later <= leading;
      end
    end
  end

  // Keep the peak and its two neighbors
  always_ff @(posedge clk) begin
    if (result_valid && in_window) begin
      previous <= result;
      if (leading) begin
        best <= result;
        best_index <= result_index[3:0];
        earlier <= previous;
      end else if (want_later) begin
        later <= result;
      end
    end
  end

  // Take the segment's tag with its first lag
  always_ff @(posedge clk) begin
    if (result_valid && result_index == 5'd0) begin
      strain_core <= job_core;
      strain_segment <= job_segment;
      strain_sequence <= job_sequence;
    end
  end

  // Step the interpolation: 1 forms the parabola, 2 the dividend, 3 to 10 divide, 11 writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      divider_enable <= 1'b0;
      strain_valid <= 1'b0;
    end else begin
      if (result_valid && result_index == 5'd14) begin
        phase <= 4'd1;
      end else if (phase == 4'd11) begin
        phase <= 4'd0;
      end else if (phase != 4'd0) begin
        phase <= phase + 4'd1;
      end
      divider_enable <= (result_valid && result_index == 5'd14) || (phase != 4'd0 && phase < 4'd10);
      strain_valid <= phase == 4'd11;
    end
  end

  sdm_icg u_divisor_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (divisor_clock)
  );

  sdm_icg u_remainder_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (remainder_clock)
  );

  // Form D/2 = 2b - a - c, which is below 2^30 at a peak
  assign curvature = {best, 1'b0} - {1'b0, earlier} - {1'b0, later};

  // Form 256|N| + D/2, so that dividing by D gives the rounded vertex
  assign span = partial[31] ? ~partial[29:0] + 30'd1 : partial[29:0];
  assign numerator = {span, 8'd0} + {8'd0, denominator};

  // Subtract the divisor D once per quotient bit
  // The partial remainder stays below 2D, so bit 31 of the difference is its sign.
  assign difference = partial - {1'b0, denominator, 1'b0};
  assign remainder = difference[31] ? partial[30:0] : difference[30:0];

  // Take the divisor at step 1
  always_ff @(posedge divisor_clock) begin
    if (phase == 4'd1) begin
      denominator <= curvature;
    end
  end

  always_ff @(posedge remainder_clock) begin
    case (phase)
      4'd1: begin
        partial <= {3'd0, later} - {3'd0, earlier};
      end
      4'd2: begin
        negative <= partial[31];
        partial <= {1'b0, numerator[37:7]};
        low <= numerator[6:0];
      end
      default: begin
        partial <= {remainder[30:0], low[6]};
        low <= {low[5:0], 1'b0};
        quotient <= {quotient[6:0], !difference[31]};
      end
    endcase
  end

  // Write the strain in 1/256 bin
  // The denominator is never 0 here: with the smallest lag kept on ties, C[L*-1] < C[L*].
  assign edge_peak = best_index == 4'd0 || best_index == 4'd14;
  assign fraction = edge_peak ? 9'd0 : (negative ? 9'(-{1'b0, quotient}) : {1'b0, quotient});
  assign lag_part = {4'd0, best_index, 8'd0} - 16'd1792;

  always_ff @(posedge clk) begin
    if (phase == 4'd11) begin
      strain <= lag_part + {{7{fraction[8]}}, fraction};
      strain_edge <= edge_peak;
    end
  end

  assign idle = result_index == 5'd0 && phase == 4'd0;

endmodule
