// Bin magnitude

module bsp_peak_magnitude (
  input  logic        clk,
  input  logic [31:0] bin,
  output logic [15:0] magnitude
);

  logic [15:0] real_absolute;
  logic [15:0] imag_absolute;
  logic [15:0] high;
  logic [15:0] low;

  // Take absolute values
  // A part of -32768 gives 32768, which still fits the unsigned 16 bits.
  always_ff @(posedge clk) begin
    real_absolute <= bin[15] ? 16'd0 - bin[15:0] : bin[15:0];
    imag_absolute <= bin[31] ? 16'd0 - bin[31:16] : bin[31:16];
  end

  // Sort larger and smaller part
  always_ff @(posedge clk) begin
    if (real_absolute >= imag_absolute) begin
      high <= real_absolute;
      low <= imag_absolute;
    end else begin
      high <= imag_absolute;
      low <= real_absolute;
    end
  end

  // Add a quarter and an eighth of the smaller part
  // The three operands meet in one carry-save stage ahead of a single 16-bit adder.
  always_ff @(posedge clk) begin
    magnitude <= high + {2'd0, low[15:2]} + {3'd0, low[15:3]};
  end

endmodule
