// Radix-2 butterfly

module sdm_bfly (
  input  logic        clk,
  input  logic        inverse,
  input  logic        zero_y,
  input  logic [31:0] operand_x,
  input  logic [31:0] operand_y,
  input  logic [31:0] twiddle,
  output logic [31:0] result_x,
  output logic [31:0] result_y
);

  localparam int PRODUCT = 35;

  logic        inverse3;
  logic [31:0] x3;
  logic [31:0] y3;

  logic        inverse4;
  logic [31:0] pass4;
  logic signed [16:0] real4;
  logic signed [16:0] imag4;
  logic [31:0] twiddle4;

  logic        inverse5;
  logic [31:0] pass5;
  logic signed [24:0] real_cos_low5;
  logic signed [24:0] real_cos_high5;
  logic signed [24:0] real_sin_low5;
  logic signed [24:0] real_sin_high5;
  logic signed [24:0] imag_cos_low5;
  logic signed [24:0] imag_cos_high5;
  logic signed [24:0] imag_sin_low5;
  logic signed [24:0] imag_sin_high5;

  logic        inverse6;
  logic [31:0] pass6;
  logic signed [PRODUCT-15:0] real6;
  logic signed [PRODUCT-15:0] imag6;

  logic signed [16:0] x_real;
  logic signed [16:0] x_imag;
  logic signed [16:0] y_real;
  logic signed [16:0] y_imag;
  logic signed [15:0] half_real;
  logic signed [15:0] half_imag;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [PRODUCT-1:0] real_sum;
  logic signed [PRODUCT-1:0] imag_sum;
  logic [PRODUCT-1:0] flip_real;
  logic [PRODUCT-1:0] flip_imag;
  logic signed [PRODUCT-1:0] round_real;
  logic signed [PRODUCT-1:0] round_imag;

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [PRODUCT-14:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Stage 3: operands from the read crossbar
  always_ff @(posedge clk) begin
    inverse3 <= inverse;
    x3 <= operand_x;
    y3 <= zero_y ? 32'd0 : operand_y;
  end

  // Stage 4: sum and difference forward, x and y passed inverse
  // The twiddle register is copied in each butterfly, beside its multipliers
  assign x_real = 17'(signed'(x3[15:0]));
  assign x_imag = 17'(signed'(x3[31:16]));
  assign y_real = 17'(signed'(y3[15:0]));
  assign y_imag = 17'(signed'(y3[31:16]));
  assign half_real = 16'((x_real + y_real + 17'sd1) >>> 1);
  assign half_imag = 16'((x_imag + y_imag + 17'sd1) >>> 1);

  always_ff @(posedge clk) begin
    inverse4 <= inverse3;
    twiddle4 <= twiddle;
    if (inverse3) begin
      pass4 <= x3;
      real4 <= y_real;
      imag4 <= y_imag;
    end else begin
      pass4 <= {half_imag, half_real};
      real4 <= x_real - y_real;
      imag4 <= x_imag - y_imag;
    end
  end

  // Stage 5: partial products on the low and high bytes of the twiddle
  assign cosine = signed'(twiddle4[15:0]);
  assign sine = signed'(twiddle4[31:16]);

  always_ff @(posedge clk) begin
    inverse5 <= inverse4;
    pass5 <= pass4;
    real_cos_low5 <= real4 * $signed({1'b0, cosine[7:0]});
    real_cos_high5 <= real4 * $signed(cosine[15:8]);
    real_sin_low5 <= real4 * $signed({1'b0, sine[7:0]});
    real_sin_high5 <= real4 * $signed(sine[15:8]);
    imag_cos_low5 <= imag4 * $signed({1'b0, cosine[7:0]});
    imag_cos_high5 <= imag4 * $signed(cosine[15:8]);
    imag_sin_low5 <= imag4 * $signed({1'b0, sine[7:0]});
    imag_sin_high5 <= imag4 * $signed(sine[15:8]);
  end

  // Stage 6: complex product with the rounding constant, conjugate twiddle inverse
  // Negate a product as its complement plus one, so each sum stays one adder tree
  assign flip_real = inverse5 ? '0 : '1;
  assign flip_imag = inverse5 ? '1 : '0;
  assign round_real = inverse5 ? PRODUCT'(1 << 13) : PRODUCT'((1 << 14) + 2);
  assign round_imag = inverse5 ? PRODUCT'((1 << 13) + 2) : PRODUCT'(1 << 14);

  assign real_sum = (PRODUCT'(real_cos_high5) <<< 8)
                  + PRODUCT'(real_cos_low5)
                  + ((PRODUCT'(imag_sin_high5) <<< 8) ^ flip_real)
                  + (PRODUCT'(imag_sin_low5) ^ flip_real)
                  + round_real;
  assign imag_sum = (PRODUCT'(imag_cos_high5) <<< 8)
                  + PRODUCT'(imag_cos_low5)
                  + ((PRODUCT'(real_sin_high5) <<< 8) ^ flip_imag)
                  + (PRODUCT'(real_sin_low5) ^ flip_imag)
                  + round_imag;

  always_ff @(posedge clk) begin
    inverse6 <= inverse5;
    pass6 <= pass5;
    real6 <= (PRODUCT-14)'(real_sum >>> 14);
    imag6 <= (PRODUCT-14)'(imag_sum >>> 14);
  end

  // Stage 7: forward halves the difference product, inverse adds and subtracts it
  always_ff @(posedge clk) begin
    if (inverse6) begin
      result_x[15:0] <= saturate((PRODUCT-13)'(signed'(pass6[15:0])) + (PRODUCT-13)'(real6));
      result_x[31:16] <= saturate((PRODUCT-13)'(signed'(pass6[31:16])) + (PRODUCT-13)'(imag6));
      result_y[15:0] <= saturate((PRODUCT-13)'(signed'(pass6[15:0])) - (PRODUCT-13)'(real6));
      result_y[31:16] <= saturate((PRODUCT-13)'(signed'(pass6[31:16])) - (PRODUCT-13)'(imag6));
    end else begin
      result_x <= pass6;
      result_y[15:0] <= saturate((PRODUCT-13)'(real6 >>> 1));
      result_y[31:16] <= saturate((PRODUCT-13)'(imag6 >>> 1));
    end
  end

endmodule
