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

  // Carry-save width, enough for bits 33:15 of a cross sum
  localparam int WIDTH = 34;

  // Each Booth row carries its sign bit inverted, which adds 2**(17+2j) for row j. This constant
  // takes the sum of those terms off again.
  localparam logic [WIDTH-1:0] ROW_BIAS = 34'(-(34'sd21845 <<< 17));

  logic gated_clk;

  logic [5:0] valid;

  logic               [1:0]  input_mode;
  logic               [3:0]  input_align [4];
  logic                      input_keep [4];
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
  logic signed        [16:0] shifted_top_real;
  logic signed        [16:0] shifted_top_imag;
  logic signed        [16:0] shifted_bottom_real;
  logic signed        [16:0] shifted_bottom_imag;

  logic               [1:0]  prepared_mode;
  logic signed        [16:0] prepared_passed_real;
  logic signed        [16:0] prepared_passed_imag;
  logic signed        [16:0] prepared_multiplicand_real;
  logic signed        [16:0] prepared_multiplicand_imag;
  logic                      prepared_correction;
  logic                      prepared_swap;
  logic                      prepared_conjugate;

  logic signed        [16:0] chosen_real;
  logic signed        [16:0] chosen_imag;
  logic signed        [16:0] chosen_passed_real;
  logic signed        [16:0] chosen_passed_imag;

  logic signed        [15:0] weight_real;
  logic signed        [15:0] weight_imag;
  logic                      negate_real;
  logic                      negate_imag;
  logic               [3:0]  flip;
  logic               [3:0][15:0] weight;

  logic               [1:0]  operand_mode;
  logic signed        [16:0] factor [4];
  logic               [7:0]  digit_one [4];
  logic               [7:0]  digit_two [4];
  logic               [7:0]  digit_negative [4];
  logic signed        [16:0] passed_real;
  logic signed        [16:0] passed_imag;

  logic          [WIDTH-1:0] row [4][9];
  logic          [WIDTH-1:0] level_one [4][6];
  logic          [WIDTH-1:0] level_two [4][4];
  logic          [WIDTH-1:0] level_three [4][3];

  logic               [1:0]  product_mode;
  logic          [WIDTH-1:0] product_sum [4];
  logic          [WIDTH-1:0] product_carry [4];
  logic signed        [16:0] product_passed_real;
  logic signed        [16:0] product_passed_imag;

  logic          [WIDTH-1:0] cross_level_one [2][3];
  logic          [WIDTH-1:0] cross_level_two [2][2];
  logic               [15:0] cross_low [2];

  logic               [1:0]  cross_mode;
  logic               [18:0] cross_sum [2];
  logic               [18:0] cross_carry [2];
  logic                      cross_round [2];
  logic signed        [16:0] cross_passed [2];

  logic               [18:0] addend [2];
  logic        [2*WIDTH-1:0] added_rows [2];
  logic               [18:0] added_carry [2];
  logic               [18:0] added [2];
  logic        [2*WIDTH-1:0] subtracted_rows [2];
  logic               [18:0] subtracted_carry [2];
  logic               [18:0] subtracted [2];

  // Output parts, in the order top real, top imaginary, bottom real, bottom imaginary
  logic signed        [19:0] result [4];

  logic               [2:0]  shift_choice;
  logic signed        [20:0] rounded [4][3];
  logic signed        [15:0] candidate [4][3];
  logic               [2:0]  candidate_low [4];
  logic               [2:0]  candidate_high [4];
  logic               [2:0]  candidate_full [4];
  logic               [3:0]  part_low;
  logic               [3:0]  part_high;
  logic               [3:0]  part_full;

  logic signed        [15:0] scaled [4];

  // Shift by a segment exponent difference less one, keeping the rounding bit at the bottom
  function automatic logic signed [16:0] align_shift(input logic signed [15:0] value,
                                                    input logic [3:0] amount_less_one, input logic keep);
    if (keep) begin
      return {value, 1'b0};
    end
    return 17'(value >>> amount_less_one);
  endfunction

  // Round away the bit kept by the alignment shift
  function automatic logic signed [16:0] align_round(input logic signed [16:0] value);
    logic signed [16:0] incremented;
    incremented = value + 17'sd1;
    return 17'($signed(incremented[16:1]));
  endfunction

  // Round by the stage shift
  function automatic logic signed [20:0] round_shift(input logic signed [19:0] value, input logic [1:0] amount);
    case (amount)
      2'd1: return (21'(value) + 21'sd1) >>> 1;
      2'd2: return (21'(value) + 21'sd2) >>> 2;
      default: return 21'(value);
    endcase
  endfunction

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Test one part against a shift threshold
  // The test runs before saturation, which never changes its outcome.
  function automatic logic reaches(input logic signed [20:0] value, input logic signed [20:0] limit);
    return value >= limit || value <= -limit;
  endfunction

  // Decode a radix-4 Booth digit of magnitude one or two
  function automatic logic booth_one(input logic [15:0] weight_value, input int digit);
    logic [1:0] pair;
    pair = 2'({weight_value, 1'b0} >> (2 * digit));
    return pair[1] ^ pair[0];
  endfunction

  function automatic logic booth_two(input logic [15:0] weight_value, input int digit);
    logic [2:0] group;
    group = 3'({weight_value, 1'b0} >> (2 * digit));
    return group == 3'b011 || group == 3'b100;
  endfunction

  // Select, invert and bias one Booth row
  function automatic logic [WIDTH-1:0] booth_row(input logic signed [16:0] value, input logic one, input logic two,
                                                 input logic negative);
    logic [17:0] selected;
    logic [17:0] inverted;
    selected = '0;
    if (one) begin
      selected = 18'(value);
    end else if (two) begin
      selected = {value, 1'b0};
    end
    inverted = selected ^ {18{negative}};
    return WIDTH'({~inverted[17], inverted[16:0]});
  endfunction

  // Add three rows into a sum row and a carry row
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                  input logic [WIDTH-1:0] third);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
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
      valid <= {valid[4:0], in_valid};
    end
  end

  // Register operands
  // Each part gets its own copy of the alignment, stored less one to take the subtraction off
  // the shifter's path.
  always_ff @(posedge gated_clk) begin
    top_real <= in_top[15:0];
    top_imag <= in_top[31:16];
    bottom_real <= in_bottom[15:0];
    bottom_imag <= in_bottom[31:16];
    input_mode <= in_mode;
    for (int part = 0; part < 2; part++) begin
      input_align[part] <= 4'(in_align_top - 5'd1);
      input_keep[part] <= in_align_top == 5'd0;
      input_align[part + 2] <= 4'(in_align_bottom - 5'd1);
      input_keep[part + 2] <= in_align_bottom == 5'd0;
    end
    input_correction <= in_correction;
    input_swap <= in_swap;
    input_conjugate <= in_conjugate;
  end

  // Add, subtract and shift for alignment
  always_comb begin
    sum_real = 17'(top_real) + 17'(bottom_real);
    sum_imag = 17'(top_imag) + 17'(bottom_imag);
    difference_real = 17'(top_real) - 17'(bottom_real);
    difference_imag = 17'(top_imag) - 17'(bottom_imag);
    shifted_top_real = align_shift(top_real, input_align[0], input_keep[0]);
    shifted_top_imag = align_shift(top_imag, input_align[1], input_keep[1]);
    shifted_bottom_real = align_shift(bottom_real, input_align[2], input_keep[2]);
    shifted_bottom_imag = align_shift(bottom_imag, input_align[3], input_keep[3]);
  end

  // Select multiplicand and passed value
  always_ff @(posedge gated_clk) begin
    prepared_mode <= input_mode;
    prepared_correction <= input_correction;
    prepared_swap <= input_swap;
    prepared_conjugate <= input_conjugate;
    case (input_mode)
      MODE_DIF: begin
        prepared_passed_real <= sum_real;
        prepared_passed_imag <= sum_imag;
        prepared_multiplicand_real <= difference_real;
        prepared_multiplicand_imag <= difference_imag;
      end
      MODE_CORRECT: begin
        prepared_passed_real <= difference_real;
        prepared_passed_imag <= difference_imag;
        prepared_multiplicand_real <= sum_real;
        prepared_multiplicand_imag <= sum_imag;
      end
      default: begin
        prepared_passed_real <= shifted_top_real;
        prepared_passed_imag <= shifted_top_imag;
        prepared_multiplicand_real <= shifted_bottom_real;
        prepared_multiplicand_imag <= shifted_bottom_imag;
      end
    endcase
  end

  // Finish the alignment
  always_comb begin
    chosen_passed_real = prepared_passed_real;
    chosen_passed_imag = prepared_passed_imag;
    chosen_real = prepared_multiplicand_real;
    chosen_imag = prepared_multiplicand_imag;
    if (prepared_mode != MODE_DIF && prepared_mode != MODE_CORRECT) begin
      chosen_passed_real = align_round(prepared_passed_real);
      chosen_passed_imag = align_round(prepared_passed_imag);
      chosen_real = align_round(prepared_multiplicand_real);
      chosen_imag = align_round(prepared_multiplicand_imag);
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_mode <= prepared_mode;
    passed_real <= chosen_passed_real;
    passed_imag <= chosen_passed_imag;
  end

  // Select weight parts and signs
  always_comb begin
    if (prepared_correction) begin
      weight_real = correction_data[15:0];
      weight_imag = correction_data[31:16];
      negate_real = 1'b0;
      negate_imag = 1'b0;
    end else if (prepared_swap) begin
      weight_real = twiddle_data[31:16];
      weight_imag = twiddle_data[15:0];
      negate_real = 1'b1;
      negate_imag = ~prepared_conjugate;
    end else begin
      weight_real = twiddle_data[15:0];
      weight_imag = twiddle_data[31:16];
      negate_real = 1'b0;
      negate_imag = ~prepared_conjugate;
    end
  end

  // Pair factors with signed weights. The real output sums products 0 and 1, the imaginary
  // output products 2 and 3.
  always_comb begin
    weight[0] = weight_real;
    flip[0] = negate_real;
    weight[1] = weight_imag;
    flip[1] = ~negate_imag;
    weight[2] = weight_imag;
    flip[2] = negate_imag;
    weight[3] = weight_real;
    flip[3] = negate_real;
  end

  // Register a factor copy and radix-4 Booth digits for every product
  // Each product gets its own copies, because one shared register would drive all four trees.
  always_ff @(posedge gated_clk) begin
    factor[0] <= chosen_real;
    factor[1] <= chosen_imag;
    factor[2] <= chosen_real;
    factor[3] <= chosen_imag;
    for (int product = 0; product < 4; product++) begin
      for (int digit = 0; digit < 8; digit++) begin
        digit_one[product][digit] <= booth_one(weight[product], digit);
        digit_two[product][digit] <= booth_two(weight[product], digit);
        digit_negative[product][digit] <= weight[product][2 * digit + 1] ^ flip[product];
      end
    end
  end

  // Form the Booth rows
  // A negative digit inverts its row and adds one at the row's lowest bit, carried in the next row's
  // free low bits. The last of those bits and the cross rounding of 2**14 share the bias row.
  always_comb begin
    for (int product = 0; product < 4; product++) begin
      for (int digit = 0; digit < 8; digit++) begin
        row[product][digit] = booth_row(factor[product], digit_one[product][digit], digit_two[product][digit],
                                        digit_negative[product][digit]) << (2 * digit);
      end
      for (int digit = 1; digit < 8; digit++) begin
        row[product][digit][2 * digit - 2] = digit_negative[product][digit - 1];
      end
      row[product][8] = ROW_BIAS;
      if (product == 0 || product == 2) begin
        row[product][8][15:14] = {digit_negative[product][7], ~digit_negative[product][7]};
      end else begin
        row[product][8][14] = digit_negative[product][7];
      end
    end
  end

  // Reduce each product to two rows
  always_comb begin
    for (int product = 0; product < 4; product++) begin
      for (int group = 0; group < 3; group++) begin
        {level_one[product][2 * group + 1], level_one[product][2 * group]} =
          compress(row[product][3 * group], row[product][3 * group + 1], row[product][3 * group + 2]);
      end
      for (int group = 0; group < 2; group++) begin
        {level_two[product][2 * group + 1], level_two[product][2 * group]} =
          compress(level_one[product][3 * group], level_one[product][3 * group + 1], level_one[product][3 * group + 2]);
      end
      {level_three[product][1], level_three[product][0]} =
        compress(level_two[product][0], level_two[product][1], level_two[product][2]);
      level_three[product][2] = level_two[product][3];
    end
  end

  always_ff @(posedge gated_clk) begin
    product_mode <= operand_mode;
    for (int product = 0; product < 4; product++) begin
      {product_carry[product], product_sum[product]} <=
        compress(level_three[product][0], level_three[product][1], level_three[product][2]);
    end
    product_passed_real <= passed_real;
    product_passed_imag <= passed_imag;
  end

  // Combine product pairs
  // Only bits 33:15 of a cross sum are kept, so the two rows keep those bits and the carry out
  // of bits 14:0. The true products need 19 bits, and so do the butterfly sums below, which
  // therefore work modulo 2**19.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      {cross_level_one[part][1], cross_level_one[part][0]} =
        compress(product_sum[2 * part], product_carry[2 * part], product_sum[2 * part + 1]);
      cross_level_one[part][2] = product_carry[2 * part + 1];
      {cross_level_two[part][1], cross_level_two[part][0]} =
        compress(cross_level_one[part][0], cross_level_one[part][1], cross_level_one[part][2]);
      cross_low[part] = 16'(cross_level_two[part][0][14:0]) + 16'(cross_level_two[part][1][14:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    cross_mode <= product_mode;
    for (int part = 0; part < 2; part++) begin
      cross_sum[part] <= cross_level_two[part][0][33:15];
      cross_carry[part] <= cross_level_two[part][1][33:15];
      cross_round[part] <= cross_low[part][15];
    end
    cross_passed[0] <= product_passed_real;
    cross_passed[1] <= product_passed_imag;
  end

  // Add the rounded product to the passed value and subtract it
  // Outside the inverse form the passed value is left out of the sum, which then holds the product.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      addend[part] = cross_mode == MODE_DIF || cross_mode == MODE_CORRECT ? 19'd0 : 19'(cross_passed[part]);
      added_rows[part] = compress(WIDTH'(addend[part]), WIDTH'(cross_sum[part]), WIDTH'(cross_carry[part]));
      added_carry[part] = {added_rows[part][WIDTH+18:WIDTH+1], cross_round[part]};
      added[part] = added_rows[part][18:0] + added_carry[part];
      subtracted_rows[part] = compress(WIDTH'(cross_passed[part]), WIDTH'(~cross_sum[part]), WIDTH'(~cross_carry[part]));
      subtracted_carry[part] = {subtracted_rows[part][WIDTH+18:WIDTH+1], ~cross_round[part]};
      subtracted[part] = subtracted_rows[part][18:0] + subtracted_carry[part] + 19'd1;
    end
  end

  // Form both butterfly outputs
  always_ff @(posedge gated_clk) begin
    case (cross_mode)
      MODE_DIF: begin
        result[0] <= 20'(cross_passed[0]);
        result[1] <= 20'(cross_passed[1]);
        result[2] <= 20'($signed(added[0]));
        result[3] <= 20'($signed(added[1]));
      end
      MODE_CORRECT: begin
        result[0] <= 20'($signed(added[0]));
        result[1] <= 20'($signed(added[1]));
        result[2] <= 20'(cross_passed[0]);
        result[3] <= 20'(cross_passed[1]);
      end
      default: begin
        result[0] <= 20'($signed(added[0]));
        result[1] <= 20'($signed(added[1]));
        result[2] <= 20'($signed(subtracted[0]));
        result[3] <= 20'($signed(subtracted[1]));
      end
    endcase
  end

  // Apply every stage shift and its bounds
  // All three shifts are worked out side by side, so that the stage shift, which reaches every
  // bit, only picks among them at the end.
  always_comb begin
    shift_choice = {shift == 2'd2, shift == 2'd1, shift != 2'd1 && shift != 2'd2};
    for (int part = 0; part < 4; part++) begin
      for (int amount = 0; amount < 3; amount++) begin
        rounded[part][amount] = round_shift(result[part], 2'(amount));
        candidate[part][amount] = saturate(rounded[part][amount]);
        candidate_low[part][amount] = reaches(rounded[part][amount], 21'sd8192);
        candidate_high[part][amount] = reaches(rounded[part][amount], 21'sd16384);
        candidate_full[part][amount] = rounded[part][amount] <= -21'sd32768;
      end
      part_low[part] = |(candidate_low[part] & shift_choice);
      part_high[part] = |(candidate_high[part] & shift_choice);
      part_full[part] = |(candidate_full[part] & shift_choice);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 4; part++) begin
      scaled[part] <= ({16{shift_choice[0]}} & candidate[part][0]) | ({16{shift_choice[1]}} & candidate[part][1])
                      | ({16{shift_choice[2]}} & candidate[part][2]);
    end
    large_low <= {part_low[2] | part_low[3], part_low[0] | part_low[1]};
    large_high <= {part_high[2] | part_high[3], part_high[0] | part_high[1]};
    full_scale <= {part_full[2] | part_full[3], part_full[0] | part_full[1]};
  end

  // Drive results
  assign out_top = {scaled[1], scaled[0]};
  assign out_bottom = {scaled[3], scaled[2]};

endmodule
