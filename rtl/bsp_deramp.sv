// De-ramp unit

module bsp_deramp (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             smp_valid,
  input  logic             smp_first,
  input  logic             smp_down,
  input  logic [11:0]      smp_i,
  input  logic [11:0]      smp_q,

  input  logic             enable,

  output logic             phasor_read,
  output logic [9:0]       phasor_index,
  input  logic [31:0]      phasor_data,

  input  logic [1:0]       half_free,
  input  logic             half_last,
  output logic             fill_start,
  output logic             fill_half,
  output logic             fill_down,
  output logic [5:0]       fill_seq,
  output logic             fill_abandon,
  output logic             abandon_half,
  output logic             fill_done,
  output logic             done_half,
  output logic [15:0]      done_maxmag,
  output logic             buffer_write,
  output logic             buffer_write_next,
  output logic             write_half,
  output logic [7:0]       write_row,
  output logic [3:0][31:0] write_data,

  output logic             evt_dropped,
  output logic             evt_short,
  output logic             evt_stray,
  output logic             deramp_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECEIVING = 2'd1;
  localparam logic [1:0] DISCARDING = 2'd2;

  logic              sample_valid;
  logic              sample_first;
  logic              sample_down;
  logic [11:0]       sample_real;
  logic [11:0]       sample_imag;

  logic [1:0]        state;
  logic [9:0]        count;
  logic [5:0]        sequence_number;
  logic              record_half;
  logic              record_down;

  logic              receiving;
  logic              start_sample;
  logic              later_sample;
  logic              abandon;
  logic [1:0]        available;
  logic              accept;
  logic              drop;
  logic              stray;
  logic              handled;
  logic              take_half;

  logic              pipeline_busy;
  logic              gate_enable;
  logic              gated_clk;

  logic              stage1_valid;
  logic [11:0]       stage1_real;
  logic [11:0]       stage1_imag;
  logic [9:0]        stage1_index;
  logic              stage1_half;
  logic              stage1_down;

  logic              stage2_valid;
  logic [11:0]       stage2_real;
  logic [11:0]       stage2_imag;
  logic [9:0]        stage2_index;
  logic              stage2_half;
  logic              stage2_down;

  logic [15:0]       cosine;
  logic [15:0]       sine;
  logic [15:0]       sine_conjugate;
  logic [15:0]       sine_selected;

  logic              stage3_valid;
  logic [9:0]        stage3_index;
  logic              stage3_half;

  logic              stage4_valid;
  logic [9:0]        stage4_index;
  logic              stage4_half;

  logic              stage5_valid;
  logic [9:0]        stage5_index;
  logic              stage5_half;

  logic              stage6_valid;
  logic [9:0]        stage6_index;
  logic              stage6_half;

  logic              stage7_valid;
  logic [9:0]        stage7_index;
  logic              stage7_half;
  logic [15:0]       result_real;
  logic [15:0]       result_imag;
  logic [31:0]       result;

  logic [2:0][31:0]  group;
  logic [15:0]       magnitude_real;
  logic [15:0]       magnitude_imag;

  logic              stage8_valid;
  logic              stage8_first;
  logic              stage8_last;
  logic              stage8_half;
  logic [15:0]       stage8_magnitude;

  logic [15:0]       maxmag;

  // Register the sample inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= smp_first;
    sample_down <= smp_down;
    sample_real <= smp_i;
    sample_imag <= smp_q;
  end

  // Classify the sample
  assign receiving = state == RECEIVING;
  assign start_sample = sample_valid & sample_first;
  assign later_sample = sample_valid & ~sample_first;
  assign stray = later_sample & (state == IDLE);

  // Abandon on a new start or a cleared enable
  assign abandon = receiving & (start_sample | ~enable);

  // Choose a half, counting the one being abandoned
  assign available = half_free | ({record_half, ~record_half} & {2{abandon}});
  assign take_half = (&available) ? ~half_last : available[1];
  assign accept = start_sample & enable & (|available);
  assign drop = start_sample & ~accept;
  assign handled = accept | (later_sample & receiving & enable);

  // Tell the record buffer
  assign fill_start = accept;
  assign fill_half = take_half;
  assign fill_down = sample_down;
  assign fill_seq = sequence_number;
  assign fill_abandon = abandon;
  assign abandon_half = record_half;

  // Track the record state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sequence_number <= 6'd0;
    end else if (start_sample) begin
      state <= accept ? RECEIVING : DISCARDING;
      sequence_number <= sequence_number + 6'd1;
    end else begin
      if (abandon) begin
        state <= DISCARDING;
      end
      if (later_sample && state != IDLE && count == 10'd1023) begin
        state <= IDLE;
      end
    end
  end

  // Count samples of the current record
  always_ff @(posedge clk) begin
    if (start_sample) begin
      count <= 10'd1;
    end else if (later_sample && state != IDLE) begin
      count <= count + 10'd1;
    end
  end

  // Remember the accepted record
  always_ff @(posedge clk) begin
    if (accept) begin
      record_half <= take_half;
      record_down <= sample_down;
    end
  end

  // Raise the events
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_dropped <= 1'b0;
      evt_short <= 1'b0;
      evt_stray <= 1'b0;
    end else begin
      evt_dropped <= drop;
      evt_short <= abandon;
      evt_stray <= stray;
    end
  end

  // Gate the datapath clock
  assign pipeline_busy = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid | fill_done;
  assign gate_enable = rst | handled | pipeline_busy;

  bsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Report activity for the status register
  assign deramp_busy = receiving | pipeline_busy;

  // Advance the valid flags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      stage1_valid <= handled;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      fill_done <= stage8_valid & stage8_last;
    end
  end

  // Read the phasor while the sample waits
  assign phasor_read = handled;
  assign phasor_index = start_sample ? 10'd0 : count;

  always_ff @(posedge gated_clk) begin
    stage1_real <= sample_real;
    stage1_imag <= sample_imag;
    stage1_index <= phasor_index;
    stage1_half <= start_sample ? take_half : record_half;
    stage1_down <= start_sample ? sample_down : record_down;
    stage2_real <= stage1_real;
    stage2_imag <= stage1_imag;
    stage2_index <= stage1_index;
    stage2_half <= stage1_half;
    stage2_down <= stage1_down;
  end

  // Conjugate for a down-chirp, saturating the sine of -1.0
  assign cosine = phasor_data[15:0];
  assign sine = phasor_data[31:16];
  assign sine_conjugate = (sine == 16'h8000) ? 16'h7fff : 16'd0 - sine;
  assign sine_selected = stage2_down ? sine_conjugate : sine;

  // Multiply by the phasor
  bsp_deramp_mult u_mult (
    .clk         (gated_clk),
    .load        (stage2_valid),
    .sample_real (stage2_real),
    .sample_imag (stage2_imag),
    .phasor_real (cosine),
    .phasor_imag (sine_selected),
    .result_real (result_real),
    .result_imag (result_imag)
  );

  // Follow the sample through the multiplier
  always_ff @(posedge gated_clk) begin
    stage3_index <= stage2_index;
    stage3_half <= stage2_half;
    stage4_index <= stage3_index;
    stage4_half <= stage3_half;
    stage5_index <= stage4_index;
    stage5_half <= stage4_half;
    stage6_index <= stage5_index;
    stage6_half <= stage5_half;
    stage7_index <= stage6_index;
    stage7_half <= stage6_half;
  end

  // Keep the first three samples of each group
  assign result = {result_imag, result_real};

  always_ff @(posedge gated_clk) begin
    if (stage7_valid && stage7_index[1:0] != 2'd3) begin
      group[stage7_index[1:0]] <= result;
    end
  end

  // Write the group with its fourth sample, rotated by the bank map
  assign buffer_write_next = stage6_valid & (stage6_index[1:0] == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= buffer_write_next;
    end
  end

  assign write_half = stage7_half;
  assign write_row = stage7_index[9:2];
  assign write_data[0] = stage7_index[7] ? group[2] : group[0];
  assign write_data[1] = stage7_index[7] ? result : group[1];
  assign write_data[2] = stage7_index[7] ? group[0] : group[2];
  assign write_data[3] = stage7_index[7] ? group[1] : result;

  // Take the larger part magnitude
  assign magnitude_real = result_real[15] ? 16'd0 - result_real : result_real;
  assign magnitude_imag = result_imag[15] ? 16'd0 - result_imag : result_imag;

  always_ff @(posedge gated_clk) begin
    stage8_magnitude <= (magnitude_real > magnitude_imag) ? magnitude_real : magnitude_imag;
    stage8_first <= stage7_index == 10'd0;
    stage8_last <= stage7_index == 10'd1023;
    stage8_half <= stage7_half;
  end

  // Track the record maximum
  always_ff @(posedge gated_clk) begin
    if (stage8_valid) begin
      if (stage8_first || stage8_magnitude > maxmag) begin
        maxmag <= stage8_magnitude;
      end
    end
  end

  // Report the finished record
  always_ff @(posedge gated_clk) begin
    done_half <= stage8_half;
  end

  assign done_maxmag = maxmag;

endmodule
