// Local maximum detector for one half spectrum

module bsp_peak_detect (
  input  logic        clk,
  input  logic        rst,
  input  logic        magnitude_valid,
  input  logic        magnitude_first,
  input  logic        magnitude_last,
  input  logic [15:0] magnitude_even,
  input  logic [15:0] magnitude_odd,
  input  logic [15:0] before_magnitude,
  input  logic [15:0] after_magnitude,
  output logic [15:0] first_magnitude,
  output logic [15:0] last_magnitude,
  output logic        candidate_valid,
  output logic        candidate_first,
  output logic [15:0] candidate_magnitude,
  output logic [8:0]  candidate_bin,
  output logic [15:0] candidate_left,
  output logic [15:0] candidate_right
);

  logic [15:0] previous_even;
  logic [15:0] previous_odd;
  logic [15:0] second_magnitude;
  logic [7:0]  pair_index;
  logic [1:0]  seam_step;

  logic        odd_peak;
  logic        even_peak;
  logic        first_peak;
  logic        last_peak;

  // Hold the neighbours
  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      previous_even <= magnitude_even;
      previous_odd <= magnitude_odd;
    end
    if (magnitude_valid && magnitude_first) begin
      first_magnitude <= magnitude_even;
      second_magnitude <= magnitude_odd;
    end
  end

  assign last_magnitude = previous_odd;

  // Count bin pairs
  always_ff @(posedge clk) begin
    if (magnitude_valid && magnitude_first) begin
      pair_index <= 8'd1;
    end else if (magnitude_valid) begin
      pair_index <= pair_index + 8'd1;
    end
  end

  // Compare with the neighbours
  // Maxima are never adjacent, so at most one of the two bins decided in a cycle is a maximum.
  assign odd_peak = previous_odd > previous_even && previous_odd >= magnitude_even;
  assign even_peak = magnitude_even > previous_odd && magnitude_even >= magnitude_odd;
  assign first_peak = first_magnitude > before_magnitude && first_magnitude >= second_magnitude;
  assign last_peak = previous_odd > previous_even && previous_odd >= after_magnitude;

  // Step through the seam bins
  always_ff @(posedge clk) begin
    if (rst) begin
      seam_step <= 2'd0;
    end else if (magnitude_valid && magnitude_last) begin
      seam_step <= 2'd1;
    end else if (seam_step == 2'd1) begin
      seam_step <= 2'd2;
    end else begin
      seam_step <= 2'd0;
    end
  end

  // Register the candidate
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (magnitude_valid && !magnitude_first) begin
      candidate_valid <= odd_peak || even_peak;
    end else if (seam_step == 2'd1) begin
      candidate_valid <= first_peak;
    end else if (seam_step == 2'd2) begin
      candidate_valid <= last_peak;
    end else begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid && odd_peak) begin
      candidate_first <= 1'b0;
      candidate_magnitude <= previous_odd;
      candidate_bin <= {pair_index - 8'd1, 1'b1};
      candidate_left <= previous_even;
      candidate_right <= magnitude_even;
    end else if (magnitude_valid) begin
      candidate_first <= 1'b0;
      candidate_magnitude <= magnitude_even;
      candidate_bin <= {pair_index, 1'b0};
      candidate_left <= previous_odd;
      candidate_right <= magnitude_odd;
    end else if (seam_step == 2'd1) begin
      candidate_first <= 1'b1;
      candidate_magnitude <= first_magnitude;
      candidate_bin <= 9'd0;
      candidate_left <= before_magnitude;
      candidate_right <= second_magnitude;
    end else begin
      candidate_first <= 1'b0;
      candidate_magnitude <= previous_odd;
      candidate_bin <= 9'd511;
      candidate_left <= previous_even;
      candidate_right <= after_magnitude;
    end
  end

endmodule
