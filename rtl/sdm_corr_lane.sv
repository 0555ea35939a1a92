// Correlator lane

module sdm_corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        parity_next,
  input  logic [15:0] magnitude,
  input  logic [7:0]  weight_in,
  input  logic        tag_in,
  input  logic        first_in,
  input  logic        last_in,
  output logic [7:0]  weight_out,
  output logic        tag_out,
  output logic        first_out,
  output logic        last_out,
  output logic        done,
  output logic [28:0] total
);

  logic [7:0]  weight;
  logic        match;
  logic [23:0] product;
  logic        product_first;
  logic        product_last;

  // Drop a weight whose magnitude has wrapped past the segment end
  assign weight = match ? weight_out : 8'd0;

  // Multiply, then accumulate
  always_ff @(posedge clk) begin
    weight_out <= weight_in;
    tag_out <= tag_in;
    match <= tag_in == parity_next;
    product <= magnitude * weight;
    total <= (product_first ? 29'd0 : total) + {5'd0, product};
  end

  // Follow the pass markers down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_out <= 1'b0;
      last_out <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      done <= 1'b0;
    end else begin
      first_out <= first_in;
      last_out <= last_in;
      product_first <= first_out;
      product_last <= last_out;
      done <= product_last;
    end
  end

endmodule
