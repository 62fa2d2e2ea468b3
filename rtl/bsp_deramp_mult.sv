// De-ramp complex multiplier

module bsp_deramp_mult (
  input  logic               clk,
  input  logic               load,
  input  logic signed [11:0] sample_real,
  input  logic signed [11:0] sample_imag,
  input  logic signed [15:0] phasor_real,
  input  logic signed [15:0] phasor_imag,
  output logic signed [15:0] result_real,
  output logic signed [15:0] result_imag
);

  logic signed [11:0] real_part;
  logic signed [11:0] imag_part;
  logic signed [15:0] real_factor;
  logic signed [15:0] imag_factor;
  logic               first;
  logic               second;

  logic signed [5:0]  real_high;
  logic signed [6:0]  real_low;
  logic signed [5:0]  imag_high;
  logic signed [6:0]  imag_low;
  logic signed [7:0]  real_factor_high;
  logic signed [8:0]  real_factor_low;
  logic signed [7:0]  imag_factor_high;
  logic signed [8:0]  imag_factor_low;

  logic signed [13:0] real_product_14;
  logic signed [13:0] real_product_6;
  logic signed [13:0] real_product_8;
  logic [13:0]        real_product_0;
  logic signed [13:0] imag_product_14;
  logic signed [13:0] imag_product_6;
  logic signed [13:0] imag_product_8;
  logic [13:0]        imag_product_0;
  logic               add_products;

  logic signed [27:0] imag_combined;
  logic signed [27:0] real_product;
  logic signed [27:0] imag_product;
  logic               add_sums;

  logic signed [27:0] rounding;
  logic signed [27:0] sum;

  // Hold the sample, and swap the phasor parts for the second cycle
  always_ff @(posedge clk) begin
    if (load) begin
      real_part <= sample_real;
      imag_part <= sample_imag;
      real_factor <= phasor_real;
      imag_factor <= phasor_imag;
    end else begin
      real_factor <= imag_factor;
      imag_factor <= real_factor;
    end
  end

  // Mark the two cycles
  always_ff @(posedge clk) begin
    first <= load;
    second <= first;
  end

  // Split samples at bit 6 and factors at bit 8, high parts signed
  assign real_high = real_part[11:6];
  assign real_low = {1'b0, real_part[5:0]};
  assign imag_high = imag_part[11:6];
  assign imag_low = {1'b0, imag_part[5:0]};
  assign real_factor_high = real_factor[15:8];
  assign real_factor_low = {1'b0, real_factor[7:0]};
  assign imag_factor_high = imag_factor[15:8];
  assign imag_factor_low = {1'b0, imag_factor[7:0]};

  // Register the small products, named by their weight
  always_ff @(posedge clk) begin
    real_product_14 <= real_high * real_factor_high;
    real_product_6 <= real_high * real_factor_low;
    real_product_8 <= real_low * real_factor_high;
    real_product_0 <= real_low[5:0] * real_factor_low[7:0];
    imag_product_14 <= imag_high * imag_factor_high;
    imag_product_6 <= imag_high * imag_factor_low;
    imag_product_8 <= imag_low * imag_factor_high;
    imag_product_0 <= imag_low[5:0] * imag_factor_low[7:0];
    add_products <= second;
  end

  // Combine them modulo 2**28, which keeps every output bit exact
  assign imag_combined = (28'(imag_product_14) <<< 14) + (28'(imag_product_6) <<< 6) + (28'(imag_product_8) <<< 8) + $signed({14'd0, imag_product_0});

  // Invert the subtrahend for the real part here, and add its one with the rounding constant
  always_ff @(posedge clk) begin
    real_product <= (28'(real_product_14) <<< 14) + (28'(real_product_6) <<< 6) + (28'(real_product_8) <<< 8) + $signed({14'd0, real_product_0});
    imag_product <= add_products ? imag_combined : ~imag_combined;
    add_sums <= add_products;
  end

  assign rounding = add_sums ? 28'sd2048 : 28'sd2049;
  assign sum = real_product + imag_product + rounding;

  // Drop twelve fraction bits
  always_ff @(posedge clk) begin
    if (add_sums) begin
      result_imag <= sum[27:12];
    end else begin
      result_real <= sum[27:12];
    end
  end

endmodule
