// Serial divider for peak refinement

module bsp_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] dividend,
  input  logic [16:0] divisor,
  output logic        done,
  output logic [5:0]  quotient
);

  logic [17:0] remainder;
  logic [16:0] divisor_held;
  logic [2:0]  steps_left;
  logic [18:0] difference;
  logic        fits;
  logic [16:0] kept;

  // Try the subtraction
  // The dividend never exceeds the divisor, so six steps give floor(32 * dividend / divisor) exactly.
  assign difference = {1'b0, remainder} - {2'b0, divisor_held};
  assign fits = !difference[18];
  assign kept = fits ? difference[16:0] : remainder[16:0];

  // Count the steps
  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= 3'd0;
      done <= 1'b0;
    end else if (start) begin
      steps_left <= 3'd6;
      done <= 1'b0;
    end else if (steps_left != 3'd0) begin
      steps_left <= steps_left - 3'd1;
      done <= steps_left == 3'd1;
    end else begin
      done <= 1'b0;
    end
  end

  // Shift in quotient bits
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'd0, dividend};
      divisor_held <= divisor;
      quotient <= 6'd0;
    end else if (steps_left != 3'd0) begin
      remainder <= {kept, 1'b0};
      quotient <= {quotient[4:0], fits};
    end
  end

endmodule
