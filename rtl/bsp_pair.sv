// Up/down-chirp pairing

module bsp_pair (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [3:0][15:0] list_range,
  input  logic [3:0]       list_present,
  input  logic [5:0]       list_sequence,
  input  logic             list_down,
  input  logic             shift,
  output logic             done,
  output logic [15:0]      head_field
);

  logic             earlier_valid;
  logic [3:0][15:0] earlier_range;
  logic [3:0]       earlier_present;
  logic [5:0]       earlier_sequence;
  logic             earlier_down;

  logic             linked;
  logic             active;
  logic [1:0]       rank;
  logic [3:0]       step;
  logic [3:0]       matched;
  logic             last_rank;
  logic [15:0]      later_value;
  logic [15:0]      later_absolute;

  logic             scan_valid;
  logic [1:0]       scan_index;
  logic [15:0]      scan_value;
  logic             absolute_valid;
  logic [1:0]       absolute_index;
  logic [15:0]      earlier_absolute;
  logic             difference_valid;
  logic [1:0]       difference_index;
  logic [16:0]      difference;
  logic             distance_valid;
  logic [1:0]       distance_index;
  logic [15:0]      distance;

  logic             match_found;
  logic [1:0]       match_index;
  logic [15:0]      match_distance;

  logic [15:0]      up_value;
  logic [15:0]      down_value;
  logic [17:0]      range_difference;
  logic [17:0]      range_sum;
  logic [11:0]      pair_range;
  logic [11:0]      pair_velocity;
  logic [9:0]       range_clamped;
  logic [4:0]       velocity_clamped;
  logic [3:0][15:0] field;

  // Check the pairing rule
  assign linked = earlier_valid && list_sequence == earlier_sequence + 6'd1 && list_down != earlier_down && list_present[0] && earlier_present[0];

  assign later_value = list_range[rank];
  assign last_rank = rank == 2'd3 || !list_present[rank + 2'd1];

  // Step through the ranks
  // Each rank scans the earlier words 0 to 3 through a four-stage pipeline, then forms its field in step 10.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= linked;
      done <= !linked;
      rank <= 2'd0;
      step <= 4'd0;
    end else if (active && step == 4'd10) begin
      step <= 4'd0;
      rank <= rank + 2'd1;
      if (last_rank) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end else if (active) begin
      step <= step + 4'd1;
    end else begin
      done <= 1'b0;
    end
  end

  // Hold the list for the next record
  always_ff @(posedge clk) begin
    if (rst) begin
      earlier_valid <= 1'b0;
    end else if (done) begin
      earlier_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      earlier_range <= list_range;
      earlier_present <= list_present;
      earlier_sequence <= list_sequence;
      earlier_down <= list_down;
    end
  end

  // Take the later absolute range
  always_ff @(posedge clk) begin
    if (step == 4'd0) begin
      later_absolute <= later_value[15] ? 16'd0 - later_value : later_value;
    end
  end

  // Issue the earlier words
  assign scan_valid = active && step >= 4'd1 && step <= 4'd4;
  assign scan_index = 2'(step - 4'd1);
  assign scan_value = earlier_range[scan_index];

  // Take the earlier absolute range
  always_ff @(posedge clk) begin
    absolute_valid <= scan_valid;
    absolute_index <= scan_index;
    earlier_absolute <= scan_value[15] ? 16'd0 - scan_value : scan_value;
  end

  // Subtract the absolute ranges
  always_ff @(posedge clk) begin
    difference_valid <= absolute_valid;
    difference_index <= absolute_index;
    difference <= {1'b0, later_absolute} - {1'b0, earlier_absolute};
  end

  // Take the distance
  always_ff @(posedge clk) begin
    distance_valid <= difference_valid;
    distance_index <= difference_index;
    distance <= difference[16] ? 16'd0 - difference[15:0] : difference[15:0];
  end

  // Keep the nearest free word
  // Words are scanned in rank order and only a strictly smaller distance replaces the match, so ties go to
  // the lower rank.
  always_ff @(posedge clk) begin
    if (step == 4'd0) begin
      match_found <= 1'b0;
    end else if (distance_valid && earlier_present[distance_index] && !matched[distance_index] && (!match_found || distance < match_distance)) begin
      match_found <= 1'b1;
      match_index <= distance_index;
      match_distance <= distance;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      matched <= 4'd0;
    end else if (active && step == 4'd10 && match_found) begin
      matched[match_index] <= 1'b1;
    end
  end

  // Order the pair by direction
  always_ff @(posedge clk) begin
    if (list_down) begin
      up_value <= earlier_range[match_index];
      down_value <= later_value;
    end else begin
      up_value <= later_value;
      down_value <= earlier_range[match_index];
    end
  end

  // Form range and velocity sums
  always_ff @(posedge clk) begin
    range_difference <= {{2{up_value[15]}}, up_value} - {{2{down_value[15]}}, down_value};
    range_sum <= {{2{up_value[15]}}, up_value} + {{2{down_value[15]}}, down_value};
  end

  // Clamp the fields
  // The difference shifted by six never exceeds 1023, so the range needs only the clamp at zero.
  assign pair_range = range_difference[17:6];
  assign pair_velocity = range_sum[17:6];
  assign range_clamped = pair_range[11] ? 10'd0 : pair_range[9:0];

  always_comb begin
    if (pair_velocity[11] && pair_velocity[10:4] != 7'h7f) begin
      velocity_clamped = 5'b10000;
    end else if (!pair_velocity[11] && pair_velocity[10:4] != 7'h00) begin
      velocity_clamped = 5'b01111;
    end else begin
      velocity_clamped = pair_velocity[4:0];
    end
  end

  // Write and shift the fields
  always_ff @(posedge clk) begin
    if (start) begin
      field <= '0;
    end else if (active && step == 4'd10 && match_found) begin
      field[rank] <= {1'b1, range_clamped, velocity_clamped};
    end else if (shift) begin
      for (int i = 0; i < 3; i++) begin
        field[i] <= field[i + 1];
      end
      field[3] <= 16'd0;
    end
  end

  assign head_field = field[0];

endmodule
