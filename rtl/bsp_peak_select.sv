// Sorted list of the eight strongest peaks

module bsp_peak_select (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             lower_valid,
  input  logic             lower_first,
  input  logic [15:0]      lower_magnitude,
  input  logic [8:0]       lower_bin,
  input  logic [15:0]      lower_left,
  input  logic [15:0]      lower_right,
  input  logic             upper_valid,
  input  logic             upper_first,
  input  logic [15:0]      upper_magnitude,
  input  logic [8:0]       upper_bin,
  input  logic [15:0]      upper_left,
  input  logic [15:0]      upper_right,
  input  logic             shift,
  input  logic [15:0]      fill_magnitude,
  input  logic [15:0]      fill_range,
  output logic [15:0]      head_magnitude,
  output logic [15:0]      head_range,
  output logic [15:0]      head_left,
  output logic [15:0]      head_right,
  output logic [3:0][15:0] word_range
);

  logic        lower_leads;
  logic [63:0] lower_entry;
  logic [63:0] upper_entry;

  logic        stronger_valid;
  logic        stronger_wins_upper;
  logic        stronger_wins_lower;
  logic [63:0] stronger;
  logic [15:0] stronger_magnitude;
  logic        weaker_valid;
  logic        weaker_wins_upper;
  logic        weaker_wins_lower;
  logic [63:0] weaker;
  logic [15:0] weaker_magnitude;

  // Packed, so that synthesis keeps one register per bit. As an unpacked array it was inferred as a
  // memory and regrouped into two 256-bit words, and the registers no longer matched the RTL's names.
  logic [7:0][63:0] entry;
  logic [63:0] entry_next [8];
  logic [63:0] entry_above [8];
  logic [63:0] entry_above_two [8];
  logic [63:0] entry_below [8];
  logic [15:0] entry_magnitude [8];
  logic [7:0]  entry_upper;

  logic [7:0]  stronger_beats;
  logic [7:0]  weaker_beats;
  logic [7:0]  stronger_above;
  logic [7:0]  weaker_above;
  logic [7:0]  weaker_above_two;
  logic [7:0]  take_below;
  logic [7:0]  take_above_two;
  logic [7:0]  take_weaker;
  logic [7:0]  take_above;
  logic [7:0]  take_stronger;
  logic [7:0]  keep;

  // Order the two candidates
  // A lower-half bin is below every upper-half bin, so the lower candidate leads on a tie.
  // An entry holds magnitude, range (bin in the integer bits), left and right neighbour.
  assign lower_leads = !upper_valid || (lower_valid && lower_magnitude >= upper_magnitude);
  assign lower_entry = {lower_magnitude, 1'b0, lower_bin, 6'd0, lower_left, lower_right};
  assign upper_entry = {upper_magnitude, 1'b1, upper_bin, 6'd0, upper_left, upper_right};

  always_ff @(posedge clk) begin
    if (rst) begin
      stronger_valid <= 1'b0;
      weaker_valid <= 1'b0;
    end else begin
      stronger_valid <= lower_valid || upper_valid;
      weaker_valid <= lower_valid && upper_valid;
    end
  end

  // Set the tie rules
  // Streamed bins arrive in increasing order within a half, so a new candidate is above every listed bin
  // of its own half. The first bin of a half is decided after the stream but is the lowest of its half.
  always_ff @(posedge clk) begin
    if (lower_leads) begin
      stronger <= lower_entry;
      stronger_wins_upper <= 1'b1;
      stronger_wins_lower <= lower_first;
      weaker <= upper_entry;
      weaker_wins_upper <= upper_first;
      weaker_wins_lower <= 1'b0;
    end else begin
      stronger <= upper_entry;
      stronger_wins_upper <= upper_first;
      stronger_wins_lower <= 1'b0;
      weaker <= lower_entry;
      weaker_wins_upper <= 1'b1;
      weaker_wins_lower <= lower_first;
    end
  end

  assign stronger_magnitude = stronger[63:48];
  assign weaker_magnitude = weaker[63:48];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_magnitude[i] = entry[i][63:48];
      entry_upper[i] = entry[i][47];
    end
  end

  // Compare with every entry
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stronger_beats[i] = stronger_magnitude > entry_magnitude[i] || (stronger_magnitude == entry_magnitude[i] && (entry_upper[i] ? stronger_wins_upper : stronger_wins_lower));
      weaker_beats[i] = weaker_valid && (weaker_magnitude > entry_magnitude[i] || (weaker_magnitude == entry_magnitude[i] && (entry_upper[i] ? weaker_wins_upper : weaker_wins_lower)));
    end
  end

  assign stronger_above = {stronger_beats[6:0], 1'b0};
  assign weaker_above = {weaker_beats[6:0], 1'b0};
  assign weaker_above_two = {weaker_beats[5:0], 2'b0};

  // Line up the neighbouring entries
  always_comb begin
    entry_above[0] = '0;
    entry_above_two[0] = '0;
    entry_above_two[1] = '0;
    entry_below[7] = {fill_magnitude, fill_range, 32'd0};
    for (int i = 1; i < 8; i++) begin
      entry_above[i] = entry[i - 1];
    end
    for (int i = 2; i < 8; i++) begin
      entry_above_two[i] = entry[i - 2];
    end
    for (int i = 0; i < 7; i++) begin
      entry_below[i] = entry[i + 1];
    end
  end

  // Choose one source per entry
  // The sources are one-hot, so the update is an AND-OR of six terms rather than a chain of multiplexers.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      take_below[i] = shift;
      take_above_two[i] = !shift && stronger_valid && weaker_above_two[i];
      take_weaker[i] = !shift && stronger_valid && weaker_above[i] && !weaker_above_two[i];
      take_above[i] = !shift && stronger_valid && stronger_above[i] && !weaker_above[i];
      take_stronger[i] = !shift && stronger_valid && stronger_beats[i] && !stronger_above[i];
      keep[i] = !shift && !(stronger_valid && stronger_beats[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_next[i] = ({64{keep[i]}} & entry[i]) | ({64{take_below[i]}} & entry_below[i]) | ({64{take_above_two[i]}} & entry_above_two[i]) | ({64{take_weaker[i]}} & weaker) | ({64{take_above[i]}} & entry_above[i]) | ({64{take_stronger[i]}} & stronger);
    end
  end

  // Update the list
  // A magnitude of zero marks an empty entry, because a local maximum is at least 1.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      entry[i][63:48] <= clear ? 16'd0 : entry_next[i][63:48];
      entry[i][47:0] <= entry_next[i][47:0];
    end
  end

  assign head_magnitude = entry[0][63:48];
  assign head_range = entry[0][47:32];
  assign head_left = entry[0][31:16];
  assign head_right = entry[0][15:0];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      word_range[r] = entry[r][47:32];
    end
  end

endmodule
