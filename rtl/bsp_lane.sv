// Butterfly lane

module bsp_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_top,
  input  logic [31:0] in_bottom,
  input  logic [1:0]  in_mode,
  input  logic [4:0]  in_align_top,
  input  logic [4:0]  in_align_bottom,
  input  logic        in_correction,
  input  logic        in_swap,
  input  logic        in_conjugate,

  input  logic [31:0] twiddle_data,
  input  logic [31:0] correction_data,
  input  logic [1:0]  shift,

  output logic [31:0] out_top,
  output logic [31:0] out_bottom,
  output logic [1:0]  large_low,
  output logic [1:0]  large_high,
  output logic [1:0]  full_scale
);

  localparam logic [1:0] MODE_DIF = 2'd0;
  localparam logic [1:0] MODE_CORRECT = 2'd1;

  logic gated_clk;

  logic [4:0] valid;

  logic               [1:0]  input_mode;
  logic               [4:0]  input_align_top;
  logic               [4:0]  input_align_bottom;
  logic                      input_correction;
  logic                      input_swap;
  logic                      input_conjugate;
  logic signed        [15:0] top_real;
  logic signed        [15:0] top_imag;
  logic signed        [15:0] bottom_real;
  logic signed        [15:0] bottom_imag;

  logic signed        [16:0] sum_real;
  logic signed        [16:0] sum_imag;
  logic signed        [16:0] difference_real;
  logic signed        [16:0] difference_imag;
  logic signed        [15:0] aligned_top_real;
  logic signed        [15:0] aligned_top_imag;
  logic signed        [15:0] aligned_bottom_real;
  logic signed        [15:0] aligned_bottom_imag;

  logic               [1:0]  operand_mode;
  logic signed        [16:0] multiplicand_real;
  logic signed        [16:0] multiplicand_imag;
  logic signed        [16:0] passed_real;
  logic signed        [16:0] passed_imag;
  logic signed        [15:0] weight_real;
  logic signed        [15:0] weight_imag;
  logic                      negate_real;
  logic                      negate_imag;

  logic               [1:0]  product_mode;
  logic signed        [32:0] product_real_real;
  logic signed        [32:0] product_imag_imag;
  logic signed        [32:0] product_real_imag;
  logic signed        [32:0] product_imag_real;
  logic signed        [16:0] product_passed_real;
  logic signed        [16:0] product_passed_imag;
  logic                      product_negate_real;
  logic                      product_negate_imag;

  logic signed        [34:0] cross_real;
  logic signed        [34:0] cross_imag;
  logic               [1:0]  rotated_mode;
  logic signed        [18:0] rotated_real;
  logic signed        [18:0] rotated_imag;
  logic signed        [16:0] rotated_passed_real;
  logic signed        [16:0] rotated_passed_imag;

  logic signed        [19:0] result_top_real;
  logic signed        [19:0] result_top_imag;
  logic signed        [19:0] result_bottom_real;
  logic signed        [19:0] result_bottom_imag;

  logic signed        [15:0] scaled_top_real;
  logic signed        [15:0] scaled_top_imag;
  logic signed        [15:0] scaled_bottom_real;
  logic signed        [15:0] scaled_bottom_imag;

  // Round by a segment exponent difference of 0 to 16
  function automatic logic signed [15:0] align(input logic signed [15:0] value, input logic [4:0] amount);
    logic signed [15:0] shifted;
    logic signed [16:0] rounded;
    shifted = value >>> (amount - 5'd1);
    rounded = 17'(shifted) + 17'sd1;
    if (amount == 5'd0) begin
      return value;
    end
    return rounded[16:1];
  endfunction

  // Round by the stage shift and saturate
  function automatic logic signed [15:0] scale(input logic signed [19:0] value, input logic [1:0] amount);
    logic signed [20:0] rounded;
    case (amount)
      2'd1: rounded = (21'(value) + 21'sd1) >>> 1;
      2'd2: rounded = (21'(value) + 21'sd2) >>> 2;
      default: rounded = 21'(value);
    endcase
    if (rounded > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Test one part against the shift thresholds
  function automatic logic reaches(input logic signed [15:0] value, input logic signed [16:0] limit);
    return 17'(value) >= limit || 17'(value) <= -limit;
  endfunction

  // Gate the lane clock
  bsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid | (|valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Track occupancy for the gate
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  // Register operands
  always_ff @(posedge gated_clk) begin
    top_real <= in_top[15:0];
    top_imag <= in_top[31:16];
    bottom_real <= in_bottom[15:0];
    bottom_imag <= in_bottom[31:16];
    input_mode <= in_mode;
    input_align_top <= in_align_top;
    input_align_bottom <= in_align_bottom;
    input_correction <= in_correction;
    input_swap <= in_swap;
    input_conjugate <= in_conjugate;
  end

  // Add, subtract and align
  always_comb begin
    sum_real = 17'(top_real) + 17'(bottom_real);
    sum_imag = 17'(top_imag) + 17'(bottom_imag);
    difference_real = 17'(top_real) - 17'(bottom_real);
    difference_imag = 17'(top_imag) - 17'(bottom_imag);
    aligned_top_real = align(top_real, input_align_top);
    aligned_top_imag = align(top_imag, input_align_top);
    aligned_bottom_real = align(bottom_real, input_align_bottom);
    aligned_bottom_imag = align(bottom_imag, input_align_bottom);
  end

  // Select multiplicand and passed value
  always_ff @(posedge gated_clk) begin
    operand_mode <= input_mode;
    case (input_mode)
      MODE_DIF: begin
        multiplicand_real <= difference_real;
        multiplicand_imag <= difference_imag;
        passed_real <= sum_real;
        passed_imag <= sum_imag;
      end
      MODE_CORRECT: begin
        multiplicand_real <= sum_real;
        multiplicand_imag <= sum_imag;
        passed_real <= difference_real;
        passed_imag <= difference_imag;
      end
      default: begin
        multiplicand_real <= 17'(aligned_bottom_real);
        multiplicand_imag <= 17'(aligned_bottom_imag);
        passed_real <= 17'(aligned_top_real);
        passed_imag <= 17'(aligned_top_imag);
      end
    endcase
  end

  // Select weight parts and signs
  always_ff @(posedge gated_clk) begin
    if (input_correction) begin
      weight_real <= correction_data[15:0];
      weight_imag <= correction_data[31:16];
      negate_real <= 1'b0;
      negate_imag <= 1'b0;
    end else if (input_swap) begin
      weight_real <= twiddle_data[31:16];
      weight_imag <= twiddle_data[15:0];
      negate_real <= 1'b1;
      negate_imag <= ~input_conjugate;
    end else begin
      weight_real <= twiddle_data[15:0];
      weight_imag <= twiddle_data[31:16];
      negate_real <= 1'b0;
      negate_imag <= ~input_conjugate;
    end
  end

  // Multiply parts
  always_ff @(posedge gated_clk) begin
    product_mode <= operand_mode;
    product_real_real <= multiplicand_real * weight_real;
    product_imag_imag <= multiplicand_imag * weight_imag;
    product_real_imag <= multiplicand_real * weight_imag;
    product_imag_real <= multiplicand_imag * weight_real;
    product_passed_real <= passed_real;
    product_passed_imag <= passed_imag;
    product_negate_real <= negate_real;
    product_negate_imag <= negate_imag;
  end

  // Combine products with their signs
  always_comb begin
    cross_real = (product_negate_real ? -35'(product_real_real) : 35'(product_real_real))
               + (product_negate_imag ? 35'(product_imag_imag) : -35'(product_imag_imag))
               + 35'sd16384;
    cross_imag = (product_negate_imag ? -35'(product_real_imag) : 35'(product_real_imag))
               + (product_negate_real ? -35'(product_imag_real) : 35'(product_imag_real))
               + 35'sd16384;
  end

  // Round the product
  always_ff @(posedge gated_clk) begin
    rotated_mode <= product_mode;
    rotated_real <= cross_real[33:15];
    rotated_imag <= cross_imag[33:15];
    rotated_passed_real <= product_passed_real;
    rotated_passed_imag <= product_passed_imag;
  end

  // Form both butterfly outputs
  always_ff @(posedge gated_clk) begin
    case (rotated_mode)
      MODE_DIF: begin
        result_top_real <= 20'(rotated_passed_real);
        result_top_imag <= 20'(rotated_passed_imag);
        result_bottom_real <= 20'(rotated_real);
        result_bottom_imag <= 20'(rotated_imag);
      end
      MODE_CORRECT: begin
        result_top_real <= 20'(rotated_real);
        result_top_imag <= 20'(rotated_imag);
        result_bottom_real <= 20'(rotated_passed_real);
        result_bottom_imag <= 20'(rotated_passed_imag);
      end
      default: begin
        result_top_real <= 20'(rotated_passed_real) + 20'(rotated_real);
        result_top_imag <= 20'(rotated_passed_imag) + 20'(rotated_imag);
        result_bottom_real <= 20'(rotated_passed_real) - 20'(rotated_real);
        result_bottom_imag <= 20'(rotated_passed_imag) - 20'(rotated_imag);
      end
    endcase
  end

  // Apply the stage shift
  always_ff @(posedge gated_clk) begin
    scaled_top_real <= scale(result_top_real, shift);
    scaled_top_imag <= scale(result_top_imag, shift);
    scaled_bottom_real <= scale(result_bottom_real, shift);
    scaled_bottom_imag <= scale(result_bottom_imag, shift);
  end

  // Drive results and their bounds
  always_comb begin
    out_top = {scaled_top_imag, scaled_top_real};
    out_bottom = {scaled_bottom_imag, scaled_bottom_real};
    large_low[0] = reaches(scaled_top_real, 17'sd8192) | reaches(scaled_top_imag, 17'sd8192);
    large_low[1] = reaches(scaled_bottom_real, 17'sd8192) | reaches(scaled_bottom_imag, 17'sd8192);
    large_high[0] = reaches(scaled_top_real, 17'sd16384) | reaches(scaled_top_imag, 17'sd16384);
    large_high[1] = reaches(scaled_bottom_real, 17'sd16384) | reaches(scaled_bottom_imag, 17'sd16384);
    full_scale[0] = scaled_top_real == 16'sh8000 || scaled_top_imag == 16'sh8000;
    full_scale[1] = scaled_bottom_real == 16'sh8000 || scaled_bottom_imag == 16'sh8000;
  end

endmodule
