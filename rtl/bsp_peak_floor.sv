// Noise floor

module bsp_peak_floor (
  input  logic             clk,
  input  logic             rst,
  input  logic             magnitude_valid,
  input  logic             magnitude_first,
  input  logic [3:0][15:0] magnitude,
  input  logic [11:0]      threshold,
  input  logic             start,
  output logic             ready,
  output logic [23:0]      noise_floor
);

  logic        pair_valid;
  logic        pair_first;
  logic [16:0] lower_pair;
  logic [16:0] upper_pair;
  logic        total_valid;
  logic        total_first;
  logic [17:0] total;

  logic [15:0] sum_low;
  logic        sum_carry;
  logic [9:0]  sum_high;
  logic [15:0] mean;

  logic [27:0] product;
  logic [16:0] partial;
  logic [3:0]  steps_left;

  // Add the bins in pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= magnitude_first;
    lower_pair <= {1'b0, magnitude[0]} + {1'b0, magnitude[1]};
    upper_pair <= {1'b0, magnitude[2]} + {1'b0, magnitude[3]};
  end

  // Add the pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_first <= pair_first;
    total <= {1'b0, lower_pair} + {1'b0, upper_pair};
  end

  // Accumulate the record sum
  // The carry out of the low half is added one cycle late to keep each adder at 16 bits.
  // An idle cycle after the last bins folds in the final carry.
  always_ff @(posedge clk) begin
    if (total_valid && total_first) begin
      sum_low <= total[15:0];
      sum_carry <= 1'b0;
      sum_high <= {8'd0, total[17:16]};
    end else if (total_valid) begin
      {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, total[15:0]};
      sum_high <= sum_high + {8'd0, total[17:16]} + {9'd0, sum_carry};
    end else begin
      sum_carry <= 1'b0;
      sum_high <= sum_high + {9'd0, sum_carry};
    end
  end

  assign mean = {sum_high, sum_low[15:10]};

  // Multiply the mean by the threshold
  assign partial = {1'b0, product[27:12]} + (product[0] ? {1'b0, mean} : 17'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= 4'd0;
    end else if (start) begin
      steps_left <= 4'd12;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product <= {16'd0, threshold};
    end else if (steps_left != 4'd0) begin
      product <= {partial, product[11:1]};
    end
  end

  assign ready = steps_left == 4'd0;
  assign noise_floor = product[27:4];

endmodule
