--- a/model/bsp_model.py
+++ b/model/bsp_model.py
@@ -392,9 +392,9 @@
         up, down = signed_range(earlier), signed_range(later)
     else:
         up, down = signed_range(later), signed_range(earlier)
-    distance = min(max((up - down) >> 6, 0), 1023)
-    velocity = min(max((up + down) >> 6, -16), 15)
-    return (1 << 15) | (distance << 5) | (velocity & 0x1F)
+    distance = min(max((up - down) >> 7, 0), 511)
+    velocity = min(max((up + down) >> 6, -32), 31)
+    return (1 << 15) | (distance << 6) | (velocity & 0x3F)
 
 
 def pair_lists(later_words, earlier_words, later_down):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -107,6 +107,26 @@
     return case, check_pair_greedy
 
 
+# Beat bins of alternate up and down records, and the pair fields of records 1 to 9
+VELOCITY_BINS = [100, -100, 112, -88, 135, -185, 511.45, -511.45, -511.45, 511.45]
+VELOCITY_PAIRS = [(100, 0), (106, 12), (100, 24), (111, 31), (160, -32), (348, 31), (511, 0), (0, -32), (0, 0)]
+
+
+def velocity():
+    case = Case("velocity", "Ten records alternate up and down with one target each, so every record pairs with the "
+                "one before it. Records 0 and 1 see a static target at bin 100 (PAIR_RANGE 100, PAIR_VELOCITY 0), "
+                "and records 2 and 3 the same target moved by 12 bins (velocity 24). Record 4 at bin 135 and record "
+                "5 at bin 839 bring the velocity sums just beyond the field, so their pairs clamp at 31 and -32. "
+                "Records 6 and 7 put a static target at 511.45 bins, next to the seam, so PAIR_RANGE reaches 511. "
+                "Record 8 is an up-chirp at bin 512.55 and record 9 a down-chirp at bin 511.45, so S_up - S_down is "
+                "close to its most negative value and PAIR_RANGE is 0. Every record is accepted.")
+    for record, beat in enumerate(VELOCITY_BINS):
+        down = record % 2 == 1
+        case.add(signals.beat_record([(beat, 600)], 3.0, 1900 + record, down=down), down)
+    case.threshold = 0x080
+    return case, check_velocity
+
+
 def corner_samples(step):
     corners = [(-2048, -2048), (2047, -2048), (2047, 2047), (-2048, 2047)]
     index = (np.arange(1024) // 8 * step) % 4
@@ -119,7 +139,7 @@
     case = Case("fullscale", "Record 0 is a down-chirp of full-scale samples at 45 degrees, starting at "
                 "(-2048, -2048) and turning a quarter every 8 samples, and record 1 is an up-chirp full-scale tone. "
                 "Phasor entries 256 and 768 are (0, -32768), so the down-chirp conjugation saturates there. "
-                "Record 1 pairs with record 0 and its velocity field clamps at 15.")
+                "Record 1 pairs with record 0 and its velocity field clamps at 31.")
 
     # Put saturating entries into the phasor
     case.tables["phasor"] = case.tables["phasor"].copy()
@@ -377,13 +397,13 @@
     return [index for index, magnitude, range_field in result.peaks]
 
 
-def velocity(word):
-    value = word >> 48 & 0x1F
-    return value - 32 if value >= 16 else value
+def pair_velocity(word):
+    value = word >> 48 & 0x3F
+    return value - 64 if value >= 32 else value
 
 
 def pair_range(word):
-    return word >> 53 & 0x3FF
+    return word >> 54 & 0x1FF
 
 
 def signed_size(word):
@@ -404,14 +424,14 @@
 
 
 def check_pairs(final, owners, record, pairs):
-    # Allow one half bin on a fractional target, since the fields truncate
+    # Allow one unit on a fractional target, since the fields truncate
     words = [word for (last, word), owner in zip(final, owners) if owner == record]
     for rank, (expected_range, expected_velocity, tolerance) in enumerate(pairs):
         assert words[rank] >> 63 == 1, f"record {record} rank {rank} not paired"
         assert abs(pair_range(words[rank]) - expected_range) <= tolerance, \
             f"record {record} rank {rank} range {pair_range(words[rank])}"
-        assert abs(velocity(words[rank]) - expected_velocity) <= tolerance, \
-            f"record {record} rank {rank} velocity {velocity(words[rank])}"
+        assert abs(pair_velocity(words[rank]) - expected_velocity) <= tolerance, \
+            f"record {record} rank {rank} velocity {pair_velocity(words[rank])}"
 
 
 def unpaired(final, owners, record):
@@ -423,7 +443,7 @@
     base, final, owners, results, statistics = outcome
     unpaired(final, owners, 0)
     for record in (1, 2, 3):
-        check_pairs(final, owners, record, [(200, 0, 0), (600, 7, 1)])
+        check_pairs(final, owners, record, [(100, 0, 0), (300, 7, 1)])
 
 
 def check_pairs_drop(case, outcome):
@@ -431,8 +451,8 @@
     assert 2 not in owners
     unpaired(final, owners, 0)
     unpaired(final, owners, 3)
-    check_pairs(final, owners, 1, [(120, 0, 0), (500, -5, 1)])
-    check_pairs(final, owners, 4, [(120, 0, 0), (500, -5, 1)])
+    check_pairs(final, owners, 1, [(60, 0, 0), (250, -5, 1)])
+    check_pairs(final, owners, 4, [(60, 0, 0), (250, -5, 1)])
 
 
 def check_pair_greedy(case, outcome):
@@ -452,11 +472,33 @@
     unpaired(final, owners, 0)
 
 
+def check_velocity(case, outcome):
+    base, final, owners, results, statistics = outcome
+    for record, result in results.items():
+        assert len(result.peaks) == 1, f"record {record}: peaks {peak_bins(result)}"
+    words = [word for last, word in final]
+    values = [bsp_model.signed_range(word) for word in words]
+    assert values[:4] == [6400, -6400, 7168, -5632], f"S of records 0 to 3: {values[:4]}"
+    unpaired(final, owners, 0)
+
+    # Check each pair against the promised fields
+    for record, (expected_range, expected_velocity) in enumerate(VELOCITY_PAIRS, start=1):
+        fields = (words[record] >> 63, pair_range(words[record]), pair_velocity(words[record]))
+        assert fields == (1, expected_range, expected_velocity), f"record {record}: paired, range, velocity {fields}"
+
+    # Confirm the raw sums just beyond each clamp
+    assert 31 < (values[4] + values[3]) >> 6 < 64, f"S values {values}"
+    assert -65 < (values[4] + values[5]) >> 6 < -32, f"S values {values}"
+    assert (values[8] - values[9]) >> 7 == -512, f"S values {values}"
+
+
 def check_fullscale(case, outcome):
     base, final, owners, results, statistics = outcome
     assert statistics.clamps == 0, f"{statistics.clamps} sat16 clamps"
     assert results[0].record_bound >= 23000 and results[1].record_bound >= 16384
     check_targets(results[1], [334])
+    velocities = [pair_velocity(word) for (last, word), owner in zip(final, owners) if owner == 1]
+    assert velocities and all(value == 31 for value in velocities), f"record 1 velocities {velocities}"
 
 
 def check_quiet_loud(case, outcome):
@@ -602,7 +644,7 @@
         assert result.peaks, f"record {segment}: no peak"
 
 
-BUILDERS = [workload, updown, pairs_drop, pair_greedy, fullscale, quiet_loud, edges, many_peaks, no_peak,
+BUILDERS = [workload, updown, pairs_drop, pair_greedy, velocity, fullscale, quiet_loud, edges, many_peaks, no_peak,
             dispersion, reload, short, floor_edge, list_lengths, ties, alignment, sole_segment,
             tie_order]
 
@@ -665,7 +707,8 @@
         print(f"    record {index}: EXP {result.exponent}, floor {result.noise_floor}, peaks {peaks}")
     for (last, word), owner in zip(final, owners):
         if word >> 63:
-            print(f"    record {owner} rank {word >> 39 & 7}: pair range {pair_range(word)}, velocity {velocity(word)}")
+            print(f"    record {owner} rank {word >> 39 & 7}: pair range {pair_range(word)}, "
+                  f"velocity {pair_velocity(word)}")
 
 
 def main():
--- a/rtl/bsp_pair.sv
+++ b/rtl/bsp_pair.sv
@@ -49,10 +49,10 @@
   logic [15:0]      down_value;
   logic [17:0]      range_difference;
   logic [17:0]      range_sum;
-  logic [11:0]      pair_range;
+  logic [10:0]      pair_range;
   logic [11:0]      pair_velocity;
-  logic [9:0]       range_clamped;
-  logic [4:0]       velocity_clamped;
+  logic [8:0]       range_clamped;
+  logic [5:0]       velocity_clamped;
   logic [3:0][15:0] field;
 
   // Check the pairing rule
@@ -176,18 +176,18 @@
   end
 
   // Clamp the fields
-  // The difference shifted by six never exceeds 1023, so the range needs only the clamp at zero.
-  assign pair_range = range_difference[17:6];
+  // The difference shifted by seven never exceeds 511, so the range needs only the clamp at zero.
+  assign pair_range = range_difference[17:7];
   assign pair_velocity = range_sum[17:6];
-  assign range_clamped = pair_range[11] ? 10'd0 : pair_range[9:0];
+  assign range_clamped = pair_range[10] ? 9'd0 : pair_range[8:0];
 
   always_comb begin
-    if (pair_velocity[11] && pair_velocity[10:4] != 7'h7f) begin
-      velocity_clamped = 5'b10000;
-    end else if (!pair_velocity[11] && pair_velocity[10:4] != 7'h00) begin
-      velocity_clamped = 5'b01111;
+    if (pair_velocity[11] && pair_velocity[10:5] != 6'h3f) begin
+      velocity_clamped = 6'b100000;
+    end else if (!pair_velocity[11] && pair_velocity[10:5] != 6'h00) begin
+      velocity_clamped = 6'b011111;
     end else begin
-      velocity_clamped = pair_velocity[4:0];
+      velocity_clamped = pair_velocity[5:0];
     end
   end
 
--- a/rtl/bsp_regfile.sv
+++ b/rtl/bsp_regfile.sv
@@ -40,7 +40,7 @@
 );
 
 `ifdef BSP_FINAL
-  localparam logic [31:0] REVISION_ID = 32'h4B42_0002;
+  localparam logic [31:0] REVISION_ID = 32'h4B42_0003;
 `else
   localparam logic [31:0] REVISION_ID = 32'h4B42_0001;
 `endif
--- a/tb/bsp_tb.sv
+++ b/tb/bsp_tb.sv
@@ -21,7 +21,7 @@
 
   // Register values
   localparam logic [31:0] ID_BASE = 32'h4B420001;
-  localparam logic [31:0] ID_FINAL = 32'h4B420002;
+  localparam logic [31:0] ID_FINAL = 32'h4B420003;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0040;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
 
@@ -34,7 +34,7 @@
   localparam int RECORD_SAMPLES = 1024;
   localparam int RECORD_TIME = 9216;
   localparam int LATENCY_MARGIN = 768;
-  localparam int MAX_RECORDS = 8;
+  localparam int MAX_RECORDS = 10;
   localparam int MAX_WORDS = 64;
   localparam int MAX_STARTS = 256;
   localparam int AXI_TIMEOUT = 4000;
@@ -192,6 +192,15 @@
   int mismatches = 0;
   int unchecked_pair_words = 0;
 
+  // Lists for the bench's own pairing check
+  bit format_check = 1'b0;
+  int format_linked = 0;
+  int format_paired = 0;
+  logic [63:0] later_list [0:7];
+  int later_length = 0;
+  logic [63:0] earlier_list [0:7];
+  int earlier_length = 0;
+
   // Peak stream monitor
   int ready_mode = READY_HIGH;
   logic [15:0] ready_pattern = 16'hACE1;
@@ -360,6 +369,75 @@
       fail("s_axi_rvalid is high with no read waiting for a response");
   end
 
+  // Recompute the pairing fields of a finished list from its RANGE fields and those of the list before
+  function automatic void check_pair_format();
+    bit linked;
+    bit taken [0:3];
+    int choice;
+    int best;
+    int distance;
+    int later_value;
+    int later_size;
+    int earlier_value;
+    int earlier_size;
+    int up;
+    int down;
+    int pair_range;
+    int pair_velocity;
+    logic [15:0] expected;
+    logic [63:0] word;
+    linked = earlier_length > 0 && later_list[0][47:43] == earlier_list[0][47:43] + 5'd1
+             && later_list[0][38] != earlier_list[0][38] && !later_list[0][42] && !earlier_list[0][42];
+    if (linked)
+      format_linked++;
+    foreach (taken[index])
+      taken[index] = 1'b0;
+
+    for (int rank = 0; rank < later_length; rank++) begin
+      word = later_list[rank];
+      later_value = int'($signed(word[15:0]));
+      later_size = later_value < 0 ? -later_value : later_value;
+
+      // Take the nearest free earlier word, ties to the lower rank
+      choice = -1;
+      best = 0;
+      for (int other = 0; other < earlier_length && other < 4; other++) begin
+        earlier_value = int'($signed(earlier_list[other][15:0]));
+        earlier_size = earlier_value < 0 ? -earlier_value : earlier_value;
+        distance = later_size > earlier_size ? later_size - earlier_size : earlier_size - later_size;
+        if (linked && rank < 4 && !taken[other] && (choice < 0 || distance < best)) begin
+          choice = other;
+          best = distance;
+        end
+      end
+
+      // Form the fields from the pair's values by direction
+      expected = '0;
+      if (choice >= 0) begin
+        taken[choice] = 1'b1;
+        earlier_value = int'($signed(earlier_list[choice][15:0]));
+        up = word[38] ? earlier_value : later_value;
+        down = word[38] ? later_value : earlier_value;
+        pair_range = (up - down) >>> 7;
+        pair_velocity = (up + down) >>> 6;
+        pair_range = pair_range < 0 ? 0 : pair_range > 511 ? 511 : pair_range;
+        pair_velocity = pair_velocity < -32 ? -32 : pair_velocity > 31 ? 31 : pair_velocity;
+        expected = {1'b1, 9'(pair_range), 6'(pair_velocity)};
+        format_paired++;
+        progress($sformatf("seq %0d rank %0d: S_up %0d and S_down %0d give PAIR_RANGE %0d and PAIR_VELOCITY %0d",
+                           word[47:43], rank, up, down, pair_range, pair_velocity));
+      end
+      if (word[63:48] != expected)
+        fail($sformatf("seq %0d rank %0d: bits 63:48 are %04h, the bench's own pairing gives %04h", word[47:43], rank,
+                       word[63:48], expected));
+    end
+
+    // Keep the list for the next one
+    earlier_list = later_list;
+    earlier_length = later_length;
+    later_length = 0;
+  endfunction
+
   // Compare one peak word
   function automatic void take_word(input logic last, input logic [63:0] data, input longint taken_edge);
     logic [64:0] expected;
@@ -395,6 +473,17 @@
                        index, start_record[start], start_sequence[start]));
     end
 
+    // Collect the list for the bench's own pairing check
+    if (format_check) begin
+      if (later_length < 8)
+        later_list[later_length] = data;
+      else
+        fail("a list holds more than eight words");
+      later_length++;
+      if (last)
+        check_pair_format();
+    end
+
     // Close the list
     if (expected[64]) begin
       start_done_edge[start] = taken_edge;
@@ -770,7 +859,7 @@
     logic [31:0] first_sample;
     int record;
     int previous_record;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/velocity/tests/cases/", name, "/"};
     files = '{"meta.hex", "phasor.hex", "correction.hex", "twiddle.hex", "records.hex", "expected_base.hex",
               "expected_final.hex", "record_of_word.hex"};
 
@@ -2306,6 +2395,21 @@
     prepare_case("pair_greedy");
     send_case(DROP_BY_DISABLE);
     check_counters("after case pair_greedy");
+    @(negedge clk);
+    pulse_core_reset(8, 1'b0);
+    wait_cycles(4);
+    prepare_case("velocity");
+    earlier_length = 0;
+    later_length = 0;
+    format_check = 1'b1;
+    send_case(DROP_BY_DISABLE);
+    format_check = 1'b0;
+
+    // Expect a pair for each list after the first, because the case alternates directions and drops no record
+    if (format_linked != case_record_count - 1)
+      fail($sformatf("%0d of %0d lists paired in case velocity", format_linked, case_record_count - 1));
+    progress($sformatf("%0d pairing fields recomputed from the RANGE fields", format_paired));
+    check_counters("after case velocity");
   endtask
 
   // Run the test named on the command line
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -8,7 +8,7 @@
   localparam logic [15:0] ID_OFFSET = 16'h0000;
   localparam logic [15:0] THRESHOLD_OFFSET = 16'h000C;
   localparam logic [31:0] ID_BASE = 32'h4B420001;
-  localparam logic [31:0] ID_FINAL = 32'h4B420002;
+  localparam logic [31:0] ID_FINAL = 32'h4B420003;
   localparam logic [1:0] OKAY = 2'b00;
 
   // Run lengths
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -173,12 +173,12 @@
             assert word >> 48 == 0
             continue
         rank = word >> 39 & 7
-        fields = (word >> 63, gen_cases.pair_range(word), gen_cases.velocity(word))
+        fields = (word >> 63, gen_cases.pair_range(word), gen_cases.pair_velocity(word))
         report(f"record {owner} rank {rank}: paired {fields[0]}, range {fields[1]}, velocity {fields[2]}")
         if rank == 0:
-            assert fields == (1, 200, 0)
+            assert fields == (1, 100, 0)
         else:
-            assert fields[0] == 1 and abs(fields[1] - 600) <= 1 and abs(fields[2] - 7) <= 1
+            assert fields[0] == 1 and abs(fields[1] - 300) <= 1 and abs(fields[2] - 7) <= 1
 
 
 def test_pairing_example():
@@ -187,8 +187,52 @@
     paired = bsp_model.pair_lists([down], [up], True)[0]
     report(f"static target at bin 100: word {paired:016x}")
     assert paired >> 63 == 1
-    assert gen_cases.pair_range(paired) == 200
-    assert gen_cases.velocity(paired) == 0
+    assert gen_cases.pair_range(paired) == 100
+    assert gen_cases.pair_velocity(paired) == 0
+
+
+def pair_fields(up, down, later_down):
+    # Build the two words from signed ranges, the later one in the given direction
+    up_word = bsp_model.peak_word(up & 0xFFFF, 1000, 10, False, 0, False, 0)
+    down_word = bsp_model.peak_word(down & 0xFFFF, 1000, 10, True, 0, False, 1)
+    if later_down:
+        field = bsp_model.pair_field(down_word, up_word, True)
+    else:
+        field = bsp_model.pair_field(up_word, down_word, False)
+    velocity = field & 0x3F
+    return field >> 15, field >> 6 & 0x1FF, velocity - 64 if velocity >= 32 else velocity
+
+
+# S_up, S_down, PAIR_RANGE and PAIR_VELOCITY
+PAIR_FIELD_CASES = [
+    (6400, -6400, 100, 0),
+    (7168, -5632, 100, 24),
+    (32767, -32768, 511, -1),
+    (-3200, 3840, 0, 10),
+    (-1, 0, 0, -1),
+    (127, 0, 0, 1),
+    (128, 0, 1, 2),
+    (1983, 0, 15, 30),
+    (1984, 0, 15, 31),
+    (2047, 0, 15, 31),
+    (2048, 0, 16, 31),
+    (10240, -5632, 124, 31),
+    (0, -1984, 15, -31),
+    (0, -2048, 16, -32),
+    (0, -2049, 16, -32),
+    (-20736, -32723, 93, -32),
+    # Peaks across bin 512: up at bin 513, down at bin 527
+    (-32704, -31808, 0, -32),
+]
+
+
+@pytest.mark.parametrize("up, down, distance, velocity", PAIR_FIELD_CASES)
+def test_pair_field(up, down, distance, velocity):
+    for later_down in (False, True):
+        fields = pair_fields(up, down, later_down)
+        report(f"S_up {up}, S_down {down}, later {'down' if later_down else 'up'}: "
+               f"paired {fields[0]}, range {fields[1]}, velocity {fields[2]}")
+        assert fields == (1, distance, velocity)
 
 
 def test_local_maxima_ties_and_wrap():
