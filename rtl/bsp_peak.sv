// Peak unit

module bsp_peak (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [11:0]      threshold,
  output logic             peak_ready,
  input  logic             bins_valid,
  input  logic [3:0][31:0] bins_data,
  input  logic             bins_first,
  input  logic             bins_last,
  input  logic [5:0]       bins_exp,
  input  logic [5:0]       bins_seq,
  input  logic             bins_down,
  output logic             pk_valid,
  input  logic             pk_ready,
  output logic             pk_last,
  output logic [63:0]      pk_data,
  output logic             peak_busy,
  output logic             evt_list_done
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_STREAM = 4'd1;
  localparam logic [3:0] STATE_SETTLE = 4'd2;
  localparam logic [3:0] STATE_FLOOR = 4'd3;
  localparam logic [3:0] STATE_CHECK = 4'd4;
  localparam logic [3:0] STATE_PREPARE = 4'd5;
  localparam logic [3:0] STATE_DIVIDE = 4'd6;
  localparam logic [3:0] STATE_FILL = 4'd7;
  localparam logic [3:0] STATE_PAIR_START = 4'd8;
  localparam logic [3:0] STATE_PAIR = 4'd9;
  localparam logic [3:0] STATE_SEND = 4'd10;

  logic             gated_clk;
  logic             gate_enable;
  logic [3:0]       state;
  logic             receiving;
  logic             accept;
  logic [1:0]       settle_count;

  logic [2:0]       pipe_valid;
  logic [2:0]       pipe_first;
  logic [2:0]       pipe_last;
  logic [3:0][15:0] magnitude;
  logic             magnitude_valid;
  logic             magnitude_first;
  logic             magnitude_last;

  logic [5:0]       record_exponent;
  logic [5:0]       record_sequence;
  logic             record_down;

  logic [15:0]      lower_first_magnitude;
  logic [15:0]      lower_last_magnitude;
  logic             lower_valid;
  logic             lower_first;
  logic [15:0]      lower_magnitude;
  logic [8:0]       lower_bin;
  logic [15:0]      lower_left;
  logic [15:0]      lower_right;
  logic [15:0]      upper_first_magnitude;
  logic [15:0]      upper_last_magnitude;
  logic             upper_valid;
  logic             upper_first;
  logic [15:0]      upper_magnitude;
  logic [8:0]       upper_bin;
  logic [15:0]      upper_left;
  logic [15:0]      upper_right;

  logic             list_clear;
  logic             list_shift;
  logic [15:0]      fill_magnitude;
  logic [15:0]      fill_range;
  logic [15:0]      head_magnitude;
  logic [15:0]      head_range;
  logic [15:0]      head_left;
  logic [15:0]      head_right;
  logic [3:0][15:0] word_range;

  logic             floor_start;
  logic             floor_ready;
  logic [23:0]      noise_floor;

  logic [3:0]       word_count;
  logic [3:0]       shift_count;
  logic             dropped;
  logic [16:0]      numerator;
  logic [16:0]      denominator_partial;
  logic [16:0]      denominator;
  logic [15:0]      numerator_absolute;
  logic             negative;

  logic             divider_start;
  logic             divider_done;
  logic [5:0]       quotient;
  logic [9:0]       refined_bin;
  logic [5:0]       refined_fraction;

  logic             pair_done;

  logic             word_empty;
  logic [3:0]       push_left;
  logic [2:0]       push_rank;
  logic             push;
  logic             pop;
  logic             out_load;
  logic [15:0]      out_range;
  logic [15:0]      out_magnitude;
  logic [15:0]      out_pair;
  logic [2:0]       out_rank;
  logic             next_valid;
  logic [15:0]      next_range;
  logic [15:0]      next_magnitude;
  logic [2:0]       next_rank;
  logic             next_last;

  // Gate the unit clock
  // The list event keeps the clock running for one more cycle, so that the pulse can end.
  assign gate_enable = state != STATE_IDLE || bins_valid || evt_list_done || rst;

  bsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Accept the record stream
  assign accept = bins_valid && (bins_first ? state == STATE_IDLE : receiving);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      receiving <= 1'b0;
    end else if (accept) begin
      receiving <= !bins_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept && bins_first) begin
      record_exponent <= bins_exp;
      record_sequence <= bins_seq;
      record_down <= bins_down;
    end
  end

  // Follow the magnitude pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pipe_valid <= 3'd0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], accept};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_first <= {pipe_first[1:0], bins_first};
    pipe_last <= {pipe_last[1:0], bins_last};
  end

  assign magnitude_valid = pipe_valid[2];
  assign magnitude_first = pipe_first[2];
  assign magnitude_last = pipe_last[2];

  // Form the magnitudes
  bsp_peak_magnitude u_magnitude0 (
    .clk       (gated_clk),
    .bin       (bins_data[0]),
    .magnitude (magnitude[0])
  );

  bsp_peak_magnitude u_magnitude1 (
    .clk       (gated_clk),
    .bin       (bins_data[1]),
    .magnitude (magnitude[1])
  );

  bsp_peak_magnitude u_magnitude2 (
    .clk       (gated_clk),
    .bin       (bins_data[2]),
    .magnitude (magnitude[2])
  );

  bsp_peak_magnitude u_magnitude3 (
    .clk       (gated_clk),
    .bin       (bins_data[3]),
    .magnitude (magnitude[3])
  );

  // Detect maxima per half
  // The halves wrap into each other, so bin 511 meets 512 and bin 1023 meets 0.
  bsp_peak_detect u_lower (
    .clk                 (gated_clk),
    .rst                 (rst),
    .magnitude_valid     (magnitude_valid),
    .magnitude_first     (magnitude_first),
    .magnitude_last      (magnitude_last),
    .magnitude_even      (magnitude[0]),
    .magnitude_odd       (magnitude[1]),
    .before_magnitude    (upper_last_magnitude),
    .after_magnitude     (upper_first_magnitude),
    .first_magnitude     (lower_first_magnitude),
    .last_magnitude      (lower_last_magnitude),
    .candidate_valid     (lower_valid),
    .candidate_first     (lower_first),
    .candidate_magnitude (lower_magnitude),
    .candidate_bin       (lower_bin),
    .candidate_left      (lower_left),
    .candidate_right     (lower_right)
  );

  bsp_peak_detect u_upper (
    .clk                 (gated_clk),
    .rst                 (rst),
    .magnitude_valid     (magnitude_valid),
    .magnitude_first     (magnitude_first),
    .magnitude_last      (magnitude_last),
    .magnitude_even      (magnitude[2]),
    .magnitude_odd       (magnitude[3]),
    .before_magnitude    (lower_last_magnitude),
    .after_magnitude     (lower_first_magnitude),
    .first_magnitude     (upper_first_magnitude),
    .last_magnitude      (upper_last_magnitude),
    .candidate_valid     (upper_valid),
    .candidate_first     (upper_first),
    .candidate_magnitude (upper_magnitude),
    .candidate_bin       (upper_bin),
    .candidate_left      (upper_left),
    .candidate_right     (upper_right)
  );

  // Keep the strongest peaks
  // The list doubles as the output buffer, because refined words enter at the bottom as candidates leave the top.
  assign list_clear = magnitude_valid && magnitude_first;
  assign list_shift = (state == STATE_DIVIDE && divider_done) || state == STATE_FILL || push;
  assign fill_magnitude = state == STATE_DIVIDE ? head_magnitude : 16'd0;
  assign fill_range = state == STATE_DIVIDE ? {refined_bin, refined_fraction} : 16'd0;

  bsp_peak_select u_select (
    .clk             (gated_clk),
    .rst             (rst),
    .clear           (list_clear),
    .lower_valid     (lower_valid),
    .lower_first     (lower_first),
    .lower_magnitude (lower_magnitude),
    .lower_bin       (lower_bin),
    .lower_left      (lower_left),
    .lower_right     (lower_right),
    .upper_valid     (upper_valid),
    .upper_first     (upper_first),
    .upper_magnitude (upper_magnitude),
    .upper_bin       (upper_bin),
    .upper_left      (upper_left),
    .upper_right     (upper_right),
    .shift           (list_shift),
    .fill_magnitude  (fill_magnitude),
    .fill_range      (fill_range),
    .head_magnitude  (head_magnitude),
    .head_range      (head_range),
    .head_left       (head_left),
    .head_right      (head_right),
    .word_range      (word_range)
  );

  // Find the noise floor
  assign floor_start = state == STATE_SETTLE && settle_count == 2'd0;

  bsp_peak_floor u_floor (
    .clk             (gated_clk),
    .rst             (rst),
    .magnitude_valid (magnitude_valid),
    .magnitude_first (magnitude_first),
    .magnitude       (magnitude),
    .threshold       (threshold),
    .start           (floor_start),
    .ready           (floor_ready),
    .noise_floor     (noise_floor)
  );

  // Sequence the record
  // The settle count covers the seam bins of the list and the last carry of the sum.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_STREAM;
          end
        end
        STATE_STREAM: begin
          if (magnitude_valid && magnitude_last) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (settle_count == 2'd0) begin
            state <= STATE_FLOOR;
          end
        end
        STATE_FLOOR: begin
          if (floor_ready) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (shift_count[3]) begin
            state <= STATE_PAIR_START;
          end else if (dropped) begin
            state <= STATE_FILL;
          end else begin
            state <= STATE_PREPARE;
          end
        end
        STATE_PREPARE: begin
          state <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          if (divider_done) begin
            state <= STATE_CHECK;
          end
        end
        STATE_FILL: begin
          if (shift_count == 4'd7) begin
            state <= STATE_PAIR_START;
          end
        end
        STATE_PAIR_START: begin
          state <= STATE_PAIR;
        end
        STATE_PAIR: begin
          if (pair_done) begin
            state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          if (pop && pk_last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == STATE_STREAM) begin
      settle_count <= 2'd3;
    end else if (state == STATE_SETTLE) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign peak_ready = state == STATE_IDLE;
  assign peak_busy = state != STATE_IDLE;

  // Count words and shifts
  always_ff @(posedge gated_clk) begin
    if (state == STATE_STREAM) begin
      word_count <= 4'd0;
      shift_count <= 4'd0;
    end else if (state == STATE_DIVIDE && divider_done) begin
      word_count <= word_count + 4'd1;
      shift_count <= shift_count + 4'd1;
    end else if (state == STATE_FILL) begin
      shift_count <= shift_count + 4'd1;
    end
  end

  // Drop peaks at the floor
  // An empty entry has a magnitude of zero and is dropped here too. The list is sorted, so
  // everything after the first dropped entry goes as well.
  assign dropped = {8'd0, head_magnitude} <= noise_floor;

  // Form numerator and denominator
  always_ff @(posedge gated_clk) begin
    if (state == STATE_CHECK) begin
      numerator <= {1'b0, head_right} - {1'b0, head_left};
      denominator_partial <= {head_magnitude, 1'b0} - {1'b0, head_left};
    end
  end

  assign denominator = denominator_partial - {1'b0, head_right};
  assign numerator_absolute = numerator[16] ? 16'd0 - numerator[15:0] : numerator[15:0];

  always_ff @(posedge gated_clk) begin
    if (state == STATE_PREPARE) begin
      negative <= numerator[16];
    end
  end

  // Divide for the fraction
  assign divider_start = state == STATE_PREPARE;

  bsp_divider u_divider (
    .clk      (gated_clk),
    .rst      (rst),
    .start    (divider_start),
    .dividend (numerator_absolute),
    .divisor  (denominator),
    .done     (divider_done),
    .quotient (quotient)
  );

  // Apply the fraction to the bin
  // A negative fraction borrows from the bin, and bin 0 wraps to 1023.
  assign refined_fraction = negative ? 6'd0 - quotient : quotient;
  assign refined_bin = negative && quotient != 6'd0 ? head_range[15:6] - 10'd1 : head_range[15:6];

  // Pair with the previous list
`ifdef BSP_FINAL
  logic        pair_start;
  logic [3:0]  pair_present;
  logic [15:0] pair_head;
  logic [15:0] next_pair;

  assign pair_start = state == STATE_PAIR_START;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      pair_present[r] = word_count > 4'(r);
    end
  end

  bsp_pair u_pair (
    .clk           (gated_clk),
    .rst           (rst),
    .start         (pair_start),
    .list_range    (word_range),
    .list_present  (pair_present),
    .list_sequence (record_sequence),
    .list_down     (record_down),
    .shift         (push),
    .done          (pair_done),
    .head_field    (pair_head)
  );

  // Carry the pair field with the word
  always_ff @(posedge gated_clk) begin
    if (push && pk_valid) begin
      next_pair <= pair_head;
    end
    if (out_load) begin
      out_pair <= next_valid ? next_pair : pair_head;
    end
  end
`else
  assign pair_done = 1'b1;
  assign out_pair = 16'd0;
`endif

  // Push words into the output stage
  // Words leave the list on a decision from registers alone, so pk_ready only loads the output registers.
  assign push = state == STATE_SEND && push_left != 4'd0 && !(pk_valid && next_valid);

  always_ff @(posedge gated_clk) begin
    if (state == STATE_PAIR && pair_done) begin
      word_empty <= word_count == 4'd0;
      push_left <= word_count == 4'd0 ? 4'd1 : word_count;
      push_rank <= 3'd0;
    end else if (push) begin
      push_left <= push_left - 4'd1;
      push_rank <= push_rank + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push && pk_valid) begin
      next_range <= head_range;
      next_magnitude <= head_magnitude;
      next_rank <= push_rank;
      next_last <= push_left == 4'd1;
    end
  end

  // Send the list
  assign pop = pk_valid && pk_ready;
  assign out_load = pop || (!pk_valid && push);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
      pk_last <= 1'b0;
      next_valid <= 1'b0;
      evt_list_done <= 1'b0;
    end else begin
      pk_valid <= (pk_valid && !pop) || push || next_valid;
      next_valid <= pk_valid && !pop && (next_valid || push);
      evt_list_done <= pop && pk_last;
      if (out_load) begin
        pk_last <= next_valid ? next_last : push_left == 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load && next_valid) begin
      out_range <= next_range;
      out_magnitude <= next_magnitude;
      out_rank <= next_rank;
    end else if (out_load) begin
      out_range <= head_range;
      out_magnitude <= head_magnitude;
      out_rank <= push_rank;
    end
  end

  assign pk_data = {out_pair, record_sequence[4:0], word_empty, out_rank, record_down, record_exponent, out_magnitude, out_range};

endmodule
