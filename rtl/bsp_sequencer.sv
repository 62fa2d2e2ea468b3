// FFT engine sequencer

module bsp_sequencer (
  input  logic             clk,
  input  logic             rst,

  input  logic             rec_valid,
  input  logic             rec_half,
  input  logic             rec_down,
  input  logic [5:0]       rec_seq,
  input  logic [15:0]      rec_maxmag,
  output logic             rec_take,
  output logic             rec_free,
  output logic             rec_free_half,

  output logic             eng_rd_req,
  output logic [3:0][8:0]  eng_rd_row,
  input  logic             eng_rd_grant,

  input  logic             peak_ready,
  output logic             engine_busy,

  output logic [3:0]       bank_read,
  output logic [3:0][8:0]  bank_read_row,

  output logic [3:0][1:0]  route_bank,
  output logic [3:0]       route_record,
  output logic [3:0]       route_zero,

  output logic             lane_valid,
  output logic [1:0]       lane_mode,
  output logic [3:0][4:0]  lane_align,
  output logic             lane_correction,
  output logic [1:0]       lane_swap,
  output logic             lane_conjugate,
  output logic [1:0]       lane_shift,

  output logic [1:0]       twiddle_read,
  output logic [1:0][7:0]  twiddle_address,
  output logic [1:0]       correction_read,
  output logic [1:0][1:0]  correction_table,
  output logic [1:0][8:0]  correction_row,

  input  logic [3:0]       large_low,
  input  logic [3:0]       large_high,
  input  logic [3:0]       full_scale,

  output logic [3:0]       write_enable,
  output logic [3:0][1:0]  write_bank,
  output logic [3:0][8:0]  write_row,

  output logic             bins_load,
  output logic             bins_valid,
  output logic             bins_first,
  output logic             bins_last,
  output logic [5:0]       bins_exp,
  output logic [5:0]       bins_seq,
  output logic             bins_down
);

  localparam int DEPTH = 8;

  localparam logic [1:0] MODE_DIF = 2'd0;
  localparam logic [1:0] MODE_CORRECT = 2'd1;
  localparam logic [1:0] MODE_DIT = 2'd2;

  // Record state
  logic        running;
  logic        record_half;
  logic [1:0]  shift_record;
  logic        start;

  // Next slot to present
  logic        next_active;
  logic        next_range;
  logic [2:0]  next_segment;
  logic [3:0]  next_stage;
  logic [7:0]  next_slot;
  logic [1:0]  next_wait;
  logic        next_ready;
  logic        next_last;
  logic        stall;
  logic        advance;
  logic        issue;

  logic [3:0][9:0]  next_position;
  logic [1:0][8:0]  next_twiddle;
  logic signed [11:0] next_base;
  logic signed [11:0] next_sample [4];
  logic [3:0]       next_inside;
  logic [3:0][1:0]  next_record_bank;
  logic [3:0][1:0]  next_work_bank;
  logic [3:0][8:0]  next_work_row;
  logic [3:0][8:0]  next_bank_row;
  logic [3:0][8:0]  next_record_row;
  logic             next_reads_record;
  logic             next_reads_bank;
  logic [3:0][4:0]  next_align;
  logic             next_correction;
  logic [1:0][7:0]  next_bin;
  logic [1:0][1:0]  next_table;
  logic [1:0][8:0]  next_table_row;

  // Presented slot
  logic             present_valid;
  logic             present_range;
  logic [2:0]       present_segment;
  logic [3:0]       present_stage;
  logic [7:0]       present_slot;
  logic             present_last;
  logic             present_record;
  logic [3:0][1:0]  present_route_bank;
  logic [3:0]       present_route_record;
  logic [3:0]       present_route_zero;
  logic [1:0]       present_mode;
  logic [3:0][4:0]  present_align;
  logic             present_correction;
  logic [1:0]       present_swap;
  logic             present_conjugate;

  // Slot pipeline, index = cycles after presentation
  logic             pipe_valid [1:DEPTH];
  logic             pipe_range [1:DEPTH];
  logic [2:0]       pipe_segment [1:DEPTH];
  logic [3:0]       pipe_stage [1:DEPTH];
  logic [7:0]       pipe_slot [1:DEPTH];
  logic             pipe_last [1:DEPTH];
  logic [3:0][1:0]  pipe_route_bank [1:2];
  logic [3:0]       pipe_route_record [1:2];
  logic [3:0]       pipe_route_zero [1:2];
  logic [1:0]       pipe_mode [1:2];
  logic [3:0][4:0]  pipe_align [1:2];
  logic             pipe_correction [1:2];
  logic [1:0]       pipe_swap [1:2];
  logic             pipe_conjugate [1:2];

  // Write side
  logic [3:0][9:0]  write_position;
  logic [1:0][8:0]  write_twiddle;
  logic signed [11:0] write_base;
  logic signed [11:0] write_sample [4];
  logic [3:0][9:0]  write_vector;
  logic [3:0]       write_kept;
  logic [3:0]       write_count;
  logic             write_final;
  logic             write_bins;

  // Block floating point
  logic             bound_low;
  logic             bound_high;
  logic             bound_full;
  logic             kept_low_accumulated;
  logic             kept_high_accumulated;
  logic             kept_full_accumulated;
  logic             merged_low;
  logic             merged_high;
  logic             merged_full;
  logic [1:0]       shift_new;
  logic             stage_event;
  logic [1:0]       shift_current;
  logic [5:0]       segment_exponent;
  logic [5:0]       range_exponent;
  logic [5:0]       exponent [6];
  logic             kept_low [6];
  logic             kept_high [6];
  logic             kept_full [6];
  logic [5:0]       exponent_peak;
  logic [5:0]       exponent_largest;
  logic [5:0]       exponent_difference [6];
  logic             range_pending;
  logic             range_low;
  logic             range_high;
  logic [1:0]       shift_range;

  // Pick a shift from bound flags
  function automatic logic [1:0] select_shift(input logic low, input logic high);
    if (high) begin
      return 2'd2;
    end
    if (low) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // Map workspace positions to banks
  function automatic logic [1:0] segment_bank(input logic [7:0] position);
    logic fold;
    fold = ^position[7:2];
    return {position[1] ^ fold, position[0] ^ fold};
  endfunction

  // Map range positions to banks
  function automatic logic [1:0] range_bank(input logic [9:0] position);
    logic fold;
    fold = ^position[7:3];
    return {position[0] ^ position[1] ^ position[8] ^ fold, position[2] ^ position[9] ^ fold};
  endfunction

  // Map range positions to rows
  function automatic logic [8:0] range_row(input logic [9:0] position);
    return {1'b0, position[9:3], position[1]};
  endfunction

  // Reverse ten bits
  function automatic logic [9:0] reverse_ten(input logic [9:0] value);
    logic [9:0] result;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      result[bit_index] = value[9 - bit_index];
    end
    return result;
  endfunction

  // Reverse eight bits
  function automatic logic [7:0] reverse_eight(input logic [7:0] value);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = value[7 - bit_index];
    end
    return result;
  endfunction

  // Find the first record sample of a segment
  function automatic logic signed [11:0] segment_base(input logic [2:0] segment);
    case (segment)
      3'd0: return -12'sd32;
      3'd1: return 12'sd160;
      3'd2: return 12'sd352;
      3'd3: return 12'sd544;
      3'd4: return 12'sd736;
      default: return 12'sd928;
    endcase
  endfunction

  // Find the segment that kept a record sample
  function automatic logic [2:0] sample_owner(input logic [9:0] sample);
    if (sample < 10'd192) begin
      return 3'd0;
    end
    if (sample < 10'd384) begin
      return 3'd1;
    end
    if (sample < 10'd576) begin
      return 3'd2;
    end
    if (sample < 10'd768) begin
      return 3'd3;
    end
    if (sample < 10'd960) begin
      return 3'd4;
    end
    return 3'd5;
  endfunction

  // Decide which outputs a segment keeps
  function automatic logic position_kept(input logic [2:0] segment, input logic [7:0] position);
    if (segment == 3'd5) begin
      return position >= 8'd32 && position <= 8'd95;
    end
    return position >= 8'd32 && position <= 8'd223;
  endfunction

  // Start a record
  assign start = ~running & rec_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      rec_take <= 1'b0;
    end else begin
      rec_take <= start;
      if (start) begin
        running <= 1'b1;
      end else if (bins_valid && bins_last) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      record_half <= rec_half;
      bins_down <= rec_down;
      bins_seq <= rec_seq;
      shift_record <= select_shift(rec_maxmag >= 16'd8192, rec_maxmag >= 16'd16384);
    end
  end

  assign engine_busy = running;

  // Hold a refused record-buffer read. The grant comes back from the record buffer
  // in the same cycle, so keep its fanout to these load enables.
  assign stall = present_valid & present_record & ~eng_rd_grant;
  assign advance = ~stall;

  // Wait for the peak unit before streaming bins
  always_comb begin
    next_ready = next_active && next_wait == 2'd0;
    if (next_range && next_stage == 4'd9 && next_slot == 8'd0 && !peak_ready) begin
      next_ready = 1'b0;
    end
    issue = advance & next_ready;
    if (next_range) begin
      next_last = next_slot == 8'd255;
    end else begin
      next_last = next_slot == 8'd63;
    end
  end

  // Step through slots, stages and segments
  always_ff @(posedge clk) begin
    if (rst) begin
      next_active <= 1'b0;
      next_range <= 1'b0;
      next_segment <= '0;
      next_stage <= '0;
      next_slot <= '0;
      next_wait <= '0;
    end else if (start) begin
      next_active <= 1'b1;
      next_range <= 1'b0;
      next_segment <= '0;
      next_stage <= '0;
      next_slot <= '0;
      next_wait <= '0;
    end else if (issue) begin
      next_slot <= next_slot + 8'd1;
      if (next_last) begin
        next_slot <= '0;
        next_wait <= 2'd1;
        next_stage <= next_stage + 4'd1;
        if (next_range && next_stage == 4'd9) begin
          next_active <= 1'b0;
        end
        if (!next_range && next_stage == 4'd15) begin
          next_stage <= '0;
          next_segment <= next_segment + 3'd1;
          next_wait <= 2'd0;
          if (next_segment == 3'd5) begin
            next_range <= 1'b1;
            next_segment <= '0;
            next_wait <= 2'd2;
          end
        end
      end
    end else if (advance && next_wait != 2'd0) begin
      next_wait <= next_wait - 2'd1;
    end
  end

  // Find operand positions of the next slot
  bsp_engine_slot u_next_slot (
    .range_mode    (next_range),
    .stage         (next_stage),
    .slot          (next_slot),
    .position      (next_position),
    .twiddle       (next_twiddle)
  );

  // Address the operands
  always_comb begin
    next_base = segment_base(next_segment);
    for (int operand = 0; operand < 4; operand++) begin
      next_sample[operand] = next_base + 12'(next_position[operand]);
      next_inside[operand] = next_sample[operand] >= 12'sd0 && next_sample[operand] < 12'sd1024;
      next_record_bank[operand] = {next_sample[operand][1] ^ next_sample[operand][7], next_sample[operand][0]};
      if (next_range) begin
        next_work_bank[operand] = range_bank(next_position[operand]);
        next_work_row[operand] = range_row(next_position[operand]);
      end else begin
        next_work_bank[operand] = segment_bank(next_position[operand][7:0]);
        next_work_row[operand] = {2'b10, next_segment[0], next_position[operand][7:2]};
      end
    end
  end

  // Steer rows to banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      next_bank_row[bank] = '0;
      next_record_row[bank] = {record_half, 8'd0};
      for (int operand = 0; operand < 4; operand++) begin
        if (next_work_bank[operand] == 2'(bank)) begin
          next_bank_row[bank] = next_work_row[operand];
        end
        if (next_record_bank[operand] == 2'(bank) && next_inside[operand]) begin
          next_record_row[bank] = {record_half, next_sample[operand][9:2]};
        end
      end
    end
    next_reads_record = !next_range && next_stage == 4'd0 && (|next_inside);
    next_reads_bank = next_range || next_stage != 4'd0;
  end

  // Align segment exponents in the first range stage
  always_comb begin
    for (int operand = 0; operand < 4; operand++) begin
      next_align[operand] = '0;
      if (next_range && next_stage == 4'd0) begin
        next_align[operand] = 5'd16;
        if (exponent_difference[sample_owner(reverse_ten(next_position[operand]))] < 6'd16) begin
          next_align[operand] = 5'(exponent_difference[sample_owner(reverse_ten(next_position[operand]))]);
        end
      end
    end
  end

  // Address the correction tables
  always_comb begin
    next_correction = !next_range && (next_stage == 4'd7 || next_stage == 4'd8);
    for (int lane = 0; lane < 2; lane++) begin
      if (next_stage == 4'd7) begin
        next_bin[lane] = reverse_eight(next_position[2 * lane][7:0]);
      end else begin
        next_bin[lane] = reverse_eight(next_position[2 * lane + 1][7:0]);
      end
      case ({next_segment, next_bin[lane][6]})
        4'd0, 4'd3, 4'd6, 4'd9: next_table[lane] = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10: next_table[lane] = 2'd1;
        default: next_table[lane] = 2'd2;
      endcase
      case ({next_segment, next_bin[lane][6]})
        4'd0, 4'd1, 4'd2: next_table_row[lane] = {2'd0, next_bin[lane][7], next_bin[lane][5:0]};
        4'd3, 4'd4, 4'd5: next_table_row[lane] = {2'd1, next_bin[lane][7], next_bin[lane][5:0]};
        4'd6, 4'd7, 4'd8: next_table_row[lane] = {2'd2, next_bin[lane][7], next_bin[lane][5:0]};
        default: next_table_row[lane] = {2'd3, next_bin[lane][7], next_bin[lane][5:0]};
      endcase
    end
  end

  // Present the next slot
  always_ff @(posedge clk) begin
    if (rst) begin
      present_valid <= 1'b0;
      present_record <= 1'b0;
      bank_read <= '0;
      eng_rd_req <= 1'b0;
      twiddle_read <= '0;
      correction_read <= '0;
    end else if (advance) begin
      present_valid <= issue;
      present_record <= issue & next_reads_record;
      bank_read <= {4{issue & next_reads_bank}};
      eng_rd_req <= issue & next_reads_record;
      twiddle_read <= {2{issue & ~next_correction}};
      correction_read <= {2{issue & next_correction}};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      present_range <= next_range;
      present_segment <= next_segment;
      present_stage <= next_stage;
      present_slot <= next_slot;
      present_last <= next_last;
      bank_read_row <= next_bank_row;
      eng_rd_row <= next_record_row;
      for (int operand = 0; operand < 4; operand++) begin
        if (next_reads_bank) begin
          present_route_bank[operand] <= next_work_bank[operand];
        end else begin
          present_route_bank[operand] <= next_record_bank[operand];
        end
      end
      present_route_record <= {4{~next_reads_bank}};
      present_route_zero <= ~next_inside & {4{~next_reads_bank}};
      if (next_range || next_stage >= 4'd8) begin
        present_mode <= MODE_DIT;
      end else if (next_stage == 4'd7) begin
        present_mode <= MODE_CORRECT;
      end else begin
        present_mode <= MODE_DIF;
      end
      present_align <= next_align;
      present_correction <= next_correction;
      present_swap <= {next_twiddle[1][8], next_twiddle[0][8]};
      present_conjugate <= !next_range && next_stage >= 4'd9;
      twiddle_address <= {next_twiddle[1][7:0], next_twiddle[0][7:0]};
      correction_table <= next_table;
      correction_row <= next_table_row;
    end
  end

  // Release the record half after its last read
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_free <= 1'b0;
    end else begin
      rec_free <= present_valid && advance && !present_range && present_segment == 3'd5
                  && present_stage == 4'd0 && present_last;
    end
  end

  assign rec_free_half = record_half;

  // Carry slots down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 1; index <= DEPTH; index++) begin
        pipe_valid[index] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= present_valid & advance;
      for (int index = 2; index <= DEPTH; index++) begin
        pipe_valid[index] <= pipe_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_range[1] <= present_range;
    pipe_segment[1] <= present_segment;
    pipe_stage[1] <= present_stage;
    pipe_slot[1] <= present_slot;
    pipe_last[1] <= present_last;
    for (int index = 2; index <= DEPTH; index++) begin
      pipe_range[index] <= pipe_range[index - 1];
      pipe_segment[index] <= pipe_segment[index - 1];
      pipe_stage[index] <= pipe_stage[index - 1];
      pipe_slot[index] <= pipe_slot[index - 1];
      pipe_last[index] <= pipe_last[index - 1];
    end
    pipe_route_bank[1] <= present_route_bank;
    pipe_route_record[1] <= present_route_record;
    pipe_route_zero[1] <= present_route_zero;
    pipe_mode[1] <= present_mode;
    pipe_align[1] <= present_align;
    pipe_correction[1] <= present_correction;
    pipe_swap[1] <= present_swap;
    pipe_conjugate[1] <= present_conjugate;
    pipe_route_bank[2] <= pipe_route_bank[1];
    pipe_route_record[2] <= pipe_route_record[1];
    pipe_route_zero[2] <= pipe_route_zero[1];
    pipe_mode[2] <= pipe_mode[1];
    pipe_align[2] <= pipe_align[1];
    pipe_correction[2] <= pipe_correction[1];
    pipe_swap[2] <= pipe_swap[1];
    pipe_conjugate[2] <= pipe_conjugate[1];
  end

  // Drive the lanes
  always_comb begin
    route_bank = pipe_route_bank[2];
    route_record = pipe_route_record[2];
    route_zero = pipe_route_zero[2];
    lane_valid = pipe_valid[2];
    lane_mode = pipe_mode[2];
    lane_align = pipe_align[2];
    lane_correction = pipe_correction[2];
    lane_swap = pipe_swap[2];
    lane_conjugate = pipe_conjugate[2];
  end

  // Use the record shift in the first stage of a segment
  always_comb begin
    if (!pipe_range[7] && pipe_stage[7] == 4'd0) begin
      lane_shift = shift_record;
    end else begin
      lane_shift = shift_current;
    end
  end

  // Find the result positions
  bsp_engine_slot u_write_slot (
    .range_mode    (pipe_range[DEPTH]),
    .stage         (pipe_stage[DEPTH]),
    .slot          (pipe_slot[DEPTH]),
    .position      (write_position),
    .twiddle       (write_twiddle)
  );

  // Address the write-back
  always_comb begin
    write_final = !pipe_range[DEPTH] && pipe_stage[DEPTH] == 4'd15;
    write_bins = pipe_range[DEPTH] && pipe_stage[DEPTH] == 4'd9;
    write_base = segment_base(pipe_segment[DEPTH]);
    for (int operand = 0; operand < 4; operand++) begin
      write_sample[operand] = write_base + 12'(write_position[operand]);
      write_vector[operand] = reverse_ten(write_sample[operand][9:0]);
      write_kept[operand] = position_kept(pipe_segment[DEPTH], write_position[operand][7:0]);
      if (pipe_range[DEPTH]) begin
        write_bank[operand] = range_bank(write_position[operand]);
        write_row[operand] = range_row(write_position[operand]);
      end else if (write_final) begin
        write_bank[operand] = range_bank(write_vector[operand]);
        write_row[operand] = range_row(write_vector[operand]);
      end else begin
        write_bank[operand] = segment_bank(write_position[operand][7:0]);
        write_row[operand] = {2'b10, pipe_segment[DEPTH][0], write_position[operand][7:2]};
      end
      write_count[operand] = pipe_valid[DEPTH] && !write_bins && (!write_final || write_kept[operand]);
    end
    write_enable = write_count;
    bins_load = pipe_valid[DEPTH] && write_bins;
  end

  // Stream bins
  always_ff @(posedge clk) begin
    if (rst) begin
      bins_valid <= 1'b0;
      bins_first <= 1'b0;
      bins_last <= 1'b0;
    end else begin
      bins_valid <= bins_load;
      bins_first <= bins_load && pipe_slot[DEPTH] == 8'd0;
      bins_last <= bins_load && pipe_slot[DEPTH] == 8'd255;
    end
  end

  // Merge result bounds. A shift needs only whether the bound reaches 8192, 16384
  // or 32768, so flags stand in for the largest magnitude.
  always_comb begin
    bound_low = |(large_low & write_count);
    bound_high = |(large_high & write_count);
    bound_full = |(full_scale & write_count);
    merged_low = kept_low_accumulated | bound_low;
    merged_high = kept_high_accumulated | bound_high;
    merged_full = kept_full_accumulated | bound_full;
    shift_new = select_shift(merged_low, merged_high);
    stage_event = pipe_valid[DEPTH] && pipe_last[DEPTH] && !write_bins;
  end

  // Choose each stage shift from the stage before
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_low_accumulated <= 1'b0;
      kept_high_accumulated <= 1'b0;
      kept_full_accumulated <= 1'b0;
      shift_current <= '0;
      range_pending <= 1'b0;
    end else begin
      range_pending <= 1'b0;
      if (start) begin
        kept_low_accumulated <= 1'b0;
        kept_high_accumulated <= 1'b0;
        kept_full_accumulated <= 1'b0;
      end else if (stage_event) begin
        kept_low_accumulated <= 1'b0;
        kept_high_accumulated <= 1'b0;
        kept_full_accumulated <= 1'b0;
        if (pipe_range[DEPTH] || pipe_stage[DEPTH] != 4'd15) begin
          shift_current <= shift_new;
        end
        if (!pipe_range[DEPTH] && pipe_stage[DEPTH] == 4'd15 && pipe_segment[DEPTH] == 3'd5) begin
          range_pending <= 1'b1;
        end
      end else if (pipe_valid[DEPTH]) begin
        kept_low_accumulated <= merged_low;
        kept_high_accumulated <= merged_high;
        kept_full_accumulated <= merged_full;
      end
      if (range_pending) begin
        shift_current <= shift_range;
      end
    end
  end

  // Sum segment and record exponents
  always_ff @(posedge clk) begin
    if (start) begin
      segment_exponent <= 6'(select_shift(rec_maxmag >= 16'd8192, rec_maxmag >= 16'd16384));
    end else if (stage_event && !pipe_range[DEPTH]) begin
      if (pipe_stage[DEPTH] == 4'd15) begin
        segment_exponent <= 6'(shift_record);
        kept_low[pipe_segment[DEPTH]] <= merged_low;
        kept_high[pipe_segment[DEPTH]] <= merged_high;
        kept_full[pipe_segment[DEPTH]] <= merged_full;
      end else begin
        segment_exponent <= segment_exponent + 6'(shift_new);
      end
      if (pipe_stage[DEPTH] == 4'd14) begin
        exponent[pipe_segment[DEPTH]] <= segment_exponent + 6'(shift_new);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (range_pending) begin
      range_exponent <= exponent_largest + 6'(shift_range);
    end else if (stage_event && pipe_range[DEPTH]) begin
      range_exponent <= range_exponent + 6'(shift_new);
      if (pipe_stage[DEPTH] == 4'd8) begin
        bins_exp <= range_exponent + 6'(shift_new);
      end
    end
  end

  // Find the largest segment exponent and the alignments
  always_comb begin
    exponent_peak = exponent[0];
    for (int segment = 1; segment < 6; segment++) begin
      if (exponent[segment] > exponent_peak) begin
        exponent_peak = exponent[segment];
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent_largest <= exponent_peak;
    for (int segment = 0; segment < 6; segment++) begin
      exponent_difference[segment] <= exponent_largest - exponent[segment];
    end
  end

  // Bound the first range stage after alignment. The result is loaded one cycle
  // after the last segment's event to keep this logic off the event path.
  always_comb begin
    range_low = 1'b0;
    range_high = 1'b0;
    for (int segment = 0; segment < 6; segment++) begin
      if (exponent_difference[segment] == 6'd0) begin
        range_low = range_low | kept_low[segment];
        range_high = range_high | kept_high[segment];
      end
      if (exponent_difference[segment] == 6'd1) begin
        range_low = range_low | kept_high[segment];
        range_high = range_high | kept_full[segment];
      end
      if (exponent_difference[segment] == 6'd2) begin
        range_low = range_low | kept_full[segment];
      end
    end
    shift_range = select_shift(range_low, range_high);
  end

endmodule
