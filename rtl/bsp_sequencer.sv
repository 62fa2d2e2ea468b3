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
  input  logic             eng_rd_grant_next,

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

  output logic [3:0]       write_valid,
  output logic [3:0][3:0]  write_select,
  output logic [3:0][8:0]  write_row,

  output logic             bins_load,
  output logic             bins_valid,
  output logic             bins_first,
  output logic             bins_last,
  output logic [5:0]       bins_exp,
  output logic [5:0]       bins_seq,
  output logic             bins_down
);

  localparam int DEPTH = 9;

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

  // Slot staged for presentation
  logic             staged_valid;
  logic             staged_range;
  logic [2:0]       staged_segment;
  logic [3:0]       staged_stage;
  logic [7:0]       staged_slot;
  logic             staged_last;
  logic [3:0][9:0]  staged_position;
  logic [1:0][8:0]  staged_twiddle;
  logic signed [11:0] staged_base;
  logic signed [11:0] staged_sample [4];
  logic [3:0]       staged_inside;
  logic [3:0][1:0]  staged_record_bank;
  logic [3:0][1:0]  staged_work_bank;
  logic [3:0][8:0]  staged_work_row;
  logic [3:0][8:0]  staged_bank_row;
  logic [3:0][8:0]  staged_record_row;
  logic             staged_reads_record;
  logic             staged_reads_bank;
  logic [3:0][4:0]  staged_align;
  logic             staged_correction;
  logic [1:0][7:0]  staged_bin;
  logic [1:0][1:0]  staged_table;
  logic [1:0][8:0]  staged_table_row;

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
  logic [1:0]       present_twiddle_read;
  logic [1:0][7:0]  present_twiddle_address;
  logic [1:0]       present_correction_read;
  logic [1:0][1:0]  present_correction_table;
  logic [1:0][8:0]  present_correction_row;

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

  // Write side, addressed three cycles ahead of the results
  localparam int POSITIONS = DEPTH - 3;
  localparam int ADDRESSES = DEPTH - 2;

  logic [3:0][9:0]  ahead_position;
  logic [1:0][8:0]  ahead_twiddle;
  logic [3:0][9:0]  write_position;
  logic signed [11:0] write_base;
  logic signed [11:0] write_sample [4];
  logic [3:0][9:0]  write_vector;
  logic [3:0]       write_kept;
  logic             write_final;
  logic [3:0]       write_operand;
  logic [3:0][1:0]  write_bank;
  logic [3:0][8:0]  write_operand_row;
  logic [3:0]       operand_write;
  logic [3:0][1:0]  operand_bank;
  logic [3:0][8:0]  operand_row;
  logic [3:0]       write_bank_valid;
  logic [3:0][3:0]  write_bank_select;
  logic [3:0][8:0]  write_bank_row;
  logic [3:0]       write_count;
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
  logic [1:0]       shift_current_next;
  logic [1:0]       shift_record_start;
  logic [5:0]       segment_exponent;
  logic [5:0]       range_exponent;
  logic [5:0]       exponent [6];
  logic             kept_low [6];
  logic             kept_high [6];
  logic             kept_full [6];
  logic [5:0]       exponent_peak;
  logic [5:0]       exponent_largest;
  logic [4:0]       segment_align [6];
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

  // Limit an alignment to 16, which already clears a part
  function automatic logic [4:0] limit_align(input logic [5:0] difference);
    if (difference < 6'd16) begin
      return 5'(difference);
    end
    return 5'd16;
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
      shift_record <= shift_record_start;
    end
  end

  assign engine_busy = running;

  // Hold a refused record-buffer read
  // The record buffer gives its grant a cycle ahead, so that the hold of several hundred
  // registers starts from a flop next to them.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else if (advance) begin
      stall <= staged_valid & staged_reads_record & ~eng_rd_grant_next;
    end else begin
      stall <= present_record & ~eng_rd_grant_next;
    end
  end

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

  // Stage the slot with its positions
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (advance) begin
      staged_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      staged_range <= next_range;
      staged_segment <= next_segment;
      staged_stage <= next_stage;
      staged_slot <= next_slot;
      staged_last <= next_last;
      staged_position <= next_position;
      staged_twiddle <= next_twiddle;
    end
  end

  // Address the operands
  always_comb begin
    staged_base = segment_base(staged_segment);
    for (int operand = 0; operand < 4; operand++) begin
      staged_sample[operand] = staged_base + 12'(staged_position[operand]);
      staged_inside[operand] = staged_sample[operand] >= 12'sd0 && staged_sample[operand] < 12'sd1024;
      staged_record_bank[operand] = {staged_sample[operand][1] ^ staged_sample[operand][7], staged_sample[operand][0]};
      if (staged_range) begin
        staged_work_bank[operand] = range_bank(staged_position[operand]);
        staged_work_row[operand] = range_row(staged_position[operand]);
      end else begin
        staged_work_bank[operand] = segment_bank(staged_position[operand][7:0]);
        staged_work_row[operand] = {2'b10, staged_segment[0], staged_position[operand][7:2]};
      end
    end
  end

  // Steer rows to banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      staged_bank_row[bank] = '0;
      staged_record_row[bank] = {record_half, 8'd0};
      for (int operand = 0; operand < 4; operand++) begin
        if (staged_work_bank[operand] == 2'(bank)) begin
          staged_bank_row[bank] = staged_work_row[operand];
        end
        if (staged_record_bank[operand] == 2'(bank) && staged_inside[operand]) begin
          staged_record_row[bank] = {record_half, staged_sample[operand][9:2]};
        end
      end
    end
    staged_reads_record = !staged_range && staged_stage == 4'd0 && (|staged_inside);
    staged_reads_bank = staged_range || staged_stage != 4'd0;
  end

  // Align segment exponents in the first range stage
  always_comb begin
    for (int operand = 0; operand < 4; operand++) begin
      staged_align[operand] = '0;
      if (staged_range && staged_stage == 4'd0) begin
        staged_align[operand] = segment_align[sample_owner(reverse_ten(staged_position[operand]))];
      end
    end
  end

  // Address the correction tables
  always_comb begin
    staged_correction = !staged_range && (staged_stage == 4'd7 || staged_stage == 4'd8);
    for (int lane = 0; lane < 2; lane++) begin
      if (staged_stage == 4'd7) begin
        staged_bin[lane] = reverse_eight(staged_position[2 * lane][7:0]);
      end else begin
        staged_bin[lane] = reverse_eight(staged_position[2 * lane + 1][7:0]);
      end
      case ({staged_segment, staged_bin[lane][6]})
        4'd0, 4'd3, 4'd6, 4'd9: staged_table[lane] = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10: staged_table[lane] = 2'd1;
        default: staged_table[lane] = 2'd2;
      endcase
      case ({staged_segment, staged_bin[lane][6]})
        4'd0, 4'd1, 4'd2: staged_table_row[lane] = {2'd0, staged_bin[lane][7], staged_bin[lane][5:0]};
        4'd3, 4'd4, 4'd5: staged_table_row[lane] = {2'd1, staged_bin[lane][7], staged_bin[lane][5:0]};
        4'd6, 4'd7, 4'd8: staged_table_row[lane] = {2'd2, staged_bin[lane][7], staged_bin[lane][5:0]};
        default: staged_table_row[lane] = {2'd3, staged_bin[lane][7], staged_bin[lane][5:0]};
      endcase
    end
  end

  // Present the staged slot
  always_ff @(posedge clk) begin
    if (rst) begin
      present_valid <= 1'b0;
      present_record <= 1'b0;
      bank_read <= '0;
      eng_rd_req <= 1'b0;
      present_twiddle_read <= '0;
      present_correction_read <= '0;
    end else if (advance) begin
      present_valid <= staged_valid;
      present_record <= staged_valid & staged_reads_record;
      bank_read <= {4{staged_valid & staged_reads_bank}};
      eng_rd_req <= staged_valid & staged_reads_record;
      present_twiddle_read <= {2{staged_valid & ~staged_correction}};
      present_correction_read <= {2{staged_valid & staged_correction}};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      present_range <= staged_range;
      present_segment <= staged_segment;
      present_stage <= staged_stage;
      present_slot <= staged_slot;
      present_last <= staged_last;
      bank_read_row <= staged_bank_row;
      eng_rd_row <= staged_record_row;
      for (int operand = 0; operand < 4; operand++) begin
        if (staged_reads_bank) begin
          present_route_bank[operand] <= staged_work_bank[operand];
        end else begin
          present_route_bank[operand] <= staged_record_bank[operand];
        end
      end
      present_route_record <= {4{~staged_reads_bank}};
      present_route_zero <= ~staged_inside & {4{~staged_reads_bank}};
      if (staged_range || staged_stage >= 4'd8) begin
        present_mode <= MODE_DIT;
      end else if (staged_stage == 4'd7) begin
        present_mode <= MODE_CORRECT;
      end else begin
        present_mode <= MODE_DIF;
      end
      present_align <= staged_align;
      present_correction <= staged_correction;
      present_swap <= {staged_twiddle[1][8], staged_twiddle[0][8]};
      present_conjugate <= !staged_range && staged_stage >= 4'd9;
      present_twiddle_address <= {staged_twiddle[1][7:0], staged_twiddle[0][7:0]};
      present_correction_table <= staged_table;
      present_correction_row <= staged_table_row;
    end
  end

  // Read the tables a cycle after the banks, because the lanes align their operands first
  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_read <= '0;
      correction_read <= '0;
    end else begin
      twiddle_read <= present_twiddle_read;
      correction_read <= present_correction_read;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_address <= present_twiddle_address;
    correction_table <= present_correction_table;
    correction_row <= present_correction_row;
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
  // The lane shift is registered from the next values of both shifts, so the lanes see a flop.
  always_ff @(posedge clk) begin
    if (!pipe_range[DEPTH - 2] && pipe_stage[DEPTH - 2] == 4'd0) begin
      lane_shift <= start ? shift_record_start : shift_record;
    end else if (rst) begin
      lane_shift <= '0;
    end else begin
      lane_shift <= shift_current_next;
    end
  end

  // Find the result positions three cycles ahead
  bsp_engine_slot u_write_slot (
    .range_mode    (pipe_range[POSITIONS]),
    .stage         (pipe_stage[POSITIONS]),
    .slot          (pipe_slot[POSITIONS]),
    .position      (ahead_position),
    .twiddle       (ahead_twiddle)
  );

  always_ff @(posedge clk) begin
    write_position <= ahead_position;
  end

  // Address the write-back
  always_comb begin
    write_final = !pipe_range[ADDRESSES] && pipe_stage[ADDRESSES] == 4'd15;
    write_base = segment_base(pipe_segment[ADDRESSES]);
    for (int operand = 0; operand < 4; operand++) begin
      write_sample[operand] = write_base + 12'(write_position[operand]);
      write_vector[operand] = reverse_ten(write_sample[operand][9:0]);
      write_kept[operand] = position_kept(pipe_segment[ADDRESSES], write_position[operand][7:0]);
      if (pipe_range[ADDRESSES]) begin
        write_bank[operand] = range_bank(write_position[operand]);
        write_operand_row[operand] = range_row(write_position[operand]);
      end else if (write_final) begin
        write_bank[operand] = range_bank(write_vector[operand]);
        write_operand_row[operand] = range_row(write_vector[operand]);
      end else begin
        write_bank[operand] = segment_bank(write_position[operand][7:0]);
        write_operand_row[operand] = {2'b10, pipe_segment[ADDRESSES][0], write_position[operand][7:2]};
      end
      write_operand[operand] = pipe_valid[ADDRESSES] && !(pipe_range[ADDRESSES] && pipe_stage[ADDRESSES] == 4'd9)
                               && (!write_final || write_kept[operand]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_write <= '0;
    end else begin
      operand_write <= write_operand;
    end
  end

  always_ff @(posedge clk) begin
    operand_bank <= write_bank;
    operand_row <= write_operand_row;
  end

  // Pick one result for every bank, the highest operand first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_bank_valid[bank] = 1'b0;
      write_bank_select[bank] = '0;
      write_bank_row[bank] = '0;
      for (int operand = 0; operand < 4; operand++) begin
        if (operand_write[operand] && operand_bank[operand] == 2'(bank)) begin
          write_bank_valid[bank] = 1'b1;
          write_bank_select[bank] = 4'b0001 << operand;
          write_bank_row[bank] = operand_row[operand];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
      write_count <= '0;
    end else begin
      write_valid <= write_bank_valid;
      write_count <= operand_write;
    end
  end

  always_ff @(posedge clk) begin
    write_select <= write_bank_select;
    write_row <= write_bank_row;
  end

  // Hand the last stage to the peak unit
  always_comb begin
    write_bins = pipe_range[DEPTH] && pipe_stage[DEPTH] == 4'd9;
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
  always_comb begin
    shift_record_start = select_shift(rec_maxmag >= 16'd8192, rec_maxmag >= 16'd16384);
    shift_current_next = shift_current;
    if (!start && stage_event && (pipe_range[DEPTH] || pipe_stage[DEPTH] != 4'd15)) begin
      shift_current_next = shift_new;
    end
    if (range_pending) begin
      shift_current_next = shift_range;
    end
  end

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
        if (!pipe_range[DEPTH] && pipe_stage[DEPTH] == 4'd15 && pipe_segment[DEPTH] == 3'd5) begin
          range_pending <= 1'b1;
        end
      end else if (pipe_valid[DEPTH]) begin
        kept_low_accumulated <= merged_low;
        kept_high_accumulated <= merged_high;
        kept_full_accumulated <= merged_full;
      end
      shift_current <= shift_current_next;
    end
  end

  // Sum segment and record exponents
  always_ff @(posedge clk) begin
    if (start) begin
      segment_exponent <= 6'(shift_record_start);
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
      segment_align[segment] <= limit_align(exponent_largest - exponent[segment]);
    end
  end

  // Bound the first range stage after alignment. The result is loaded one cycle
  // after the last segment's event to keep this logic off the event path.
  always_comb begin
    range_low = 1'b0;
    range_high = 1'b0;
    for (int segment = 0; segment < 6; segment++) begin
      if (segment_align[segment] == 5'd0) begin
        range_low = range_low | kept_low[segment];
        range_high = range_high | kept_high[segment];
      end
      if (segment_align[segment] == 5'd1) begin
        range_low = range_low | kept_high[segment];
        range_high = range_high | kept_full[segment];
      end
      if (segment_align[segment] == 5'd2) begin
        range_low = range_low | kept_full[segment];
      end
    end
    shift_range = select_shift(range_low, range_high);
  end

endmodule
