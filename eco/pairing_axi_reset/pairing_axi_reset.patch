--- a/rtl/bsp_axi_slave.sv
+++ b/rtl/bsp_axi_slave.sv
@@ -73,6 +73,8 @@ module bsp_axi_slave (
   logic awready_held;
   logic wready_held;
   logic arready_held;
+  logic bvalid_held;
+  logic rvalid_held;
 
   // Detect handshakes
   assign aw_take = s_axi_awvalid & s_axi_awready;
@@ -85,8 +87,8 @@ module bsp_axi_slave (
   assign aw_have = aw_full | aw_take;
   assign w_have = w_full | w_take;
   assign ar_have = ar_full | ar_take;
-  assign write_waiting = aw_have & w_have & ~(req_valid & req_write) & ~s_axi_bvalid;
-  assign read_waiting = ar_have & ~(req_valid & ~req_write) & ~s_axi_rvalid;
+  assign write_waiting = aw_have & w_have & ~(req_valid & req_write) & ~bvalid_held;
+  assign read_waiting = ar_have & ~(req_valid & ~req_write) & ~rvalid_held;
 
   // Send one access at a time, the write first
   assign channel_free = ~req_valid & ~req_active & ~core_rst_pending;
@@ -99,14 +101,14 @@ module bsp_axi_slave (
   assign read_answer = response_taken & ~req_write;
 
   // Answer held accesses while the core goes into reset
-  assign write_abort = core_rst_pending & aw_have & w_have & ~s_axi_bvalid;
-  assign read_abort = core_rst_pending & ar_have & ~s_axi_rvalid;
+  assign write_abort = core_rst_pending & aw_have & w_have & ~bvalid_held;
+  assign read_abort = core_rst_pending & ar_have & ~rvalid_held;
 
   // Look ahead at the held state
   assign aw_full_next = aw_have & ~b_take;
   assign w_full_next = w_have & ~b_take;
   assign ar_full_next = ar_have & ~r_take;
-  assign rvalid_next = read_abort | read_answer | (s_axi_rvalid & ~r_take);
+  assign rvalid_next = read_abort | read_answer | (rvalid_held & ~r_take);
   assign read_open_next = ar_full_next & ~rvalid_next;
   assign core_wait_next = core_wait & req_active;
 
@@ -195,38 +197,43 @@ module bsp_axi_slave (
   // Drive the write response
   always_ff @(posedge aclk) begin
     if (axi_rst) begin
-      s_axi_bvalid <= 1'b0;
+      bvalid_held <= 1'b0;
       s_axi_bresp <= 2'b00;
     end else if (write_abort) begin
-      s_axi_bvalid <= 1'b1;
+      bvalid_held <= 1'b1;
       s_axi_bresp <= SLVERR;
     end else if (write_answer) begin
-      s_axi_bvalid <= 1'b1;
+      bvalid_held <= 1'b1;
       s_axi_bresp <= rsp_resp;
     end else if (b_take) begin
-      s_axi_bvalid <= 1'b0;
+      bvalid_held <= 1'b0;
     end
   end
 
   // Drive the read response
   always_ff @(posedge aclk) begin
     if (axi_rst) begin
-      s_axi_rvalid <= 1'b0;
+      rvalid_held <= 1'b0;
       s_axi_rresp <= 2'b00;
       s_axi_rdata <= 32'd0;
     end else if (read_abort) begin
-      s_axi_rvalid <= 1'b1;
+      rvalid_held <= 1'b1;
       s_axi_rresp <= SLVERR;
       s_axi_rdata <= 32'd0;
     end else if (read_answer) begin
-      s_axi_rvalid <= 1'b1;
+      rvalid_held <= 1'b1;
       s_axi_rresp <= rsp_resp;
       s_axi_rdata <= rsp_rdata;
     end else if (r_take) begin
-      s_axi_rvalid <= 1'b0;
+      rvalid_held <= 1'b0;
     end
   end
 
+  // Drop the valids in the cycle that the registered AXI reset asserts, as the readies, so that no
+  // response is offered once the block has sampled the reset
+  assign s_axi_bvalid = bvalid_held & ~axi_rst;
+  assign s_axi_rvalid = rvalid_held & ~axi_rst;
+
   // Register the interrupt
   always_ff @(posedge aclk) begin
     if (axi_rst) begin
--- a/rtl/bsp_deramp.sv
+++ b/rtl/bsp_deramp.sv
@@ -23,6 +23,7 @@ module bsp_deramp (
   output logic             fill_half,
   output logic             fill_down,
   output logic [5:0]       fill_seq,
+  output logic             fill_follows,
   output logic             fill_abandon,
   output logic             abandon_half,
   output logic             fill_done,
@@ -53,6 +54,7 @@ module bsp_deramp (
   logic [1:0]        state;
   logic [9:0]        count;
   logic [5:0]        sequence_number;
+  logic              previous_kept;
   logic              record_half;
   logic              record_down;
 
@@ -162,6 +164,7 @@ module bsp_deramp (
   assign fill_half = take_half;
   assign fill_down = sample_down;
   assign fill_seq = sequence_number;
+  assign fill_follows = previous_kept;
   assign fill_abandon = abandon;
   assign abandon_half = record_half;
 
@@ -183,6 +186,17 @@ module bsp_deramp (
     end
   end
 
+  // Note whether the record of the last start was kept whole
+  // A record is paired only with the record of the start directly before it, and the six-bit
+  // sequence number can't tell that start from one 64 starts earlier.
+  always_ff @(posedge clk) begin
+    if (rst || start_sample) begin
+      previous_kept <= 1'b0;
+    end else if (later_sample && receiving && enable && count == 10'd1023) begin
+      previous_kept <= 1'b1;
+    end
+  end
+
   // Count samples of the current record
   always_ff @(posedge clk) begin
     if (start_sample) begin
--- a/rtl/bsp_engine.sv
+++ b/rtl/bsp_engine.sv
@@ -9,6 +9,7 @@ module bsp_engine (
   input  logic             rec_half,
   input  logic             rec_down,
   input  logic [5:0]       rec_seq,
+  input  logic             rec_follows,
   input  logic [15:0]      rec_maxmag,
   output logic             rec_take,
   output logic             rec_free,
@@ -26,6 +27,7 @@ module bsp_engine (
   output logic             bins_last,
   output logic [5:0]       bins_exp,
   output logic [5:0]       bins_seq,
+  output logic             bins_follows,
   output logic             bins_down,
 
   input  logic             tbl_req,
@@ -86,6 +88,7 @@ module bsp_engine (
     .rec_half               (rec_half),
     .rec_down               (rec_down),
     .rec_seq                (rec_seq),
+    .rec_follows            (rec_follows),
     .rec_maxmag             (rec_maxmag),
     .rec_take               (rec_take),
     .rec_free               (rec_free),
@@ -124,6 +127,7 @@ module bsp_engine (
     .bins_last              (bins_last),
     .bins_exp               (bins_exp),
     .bins_seq               (bins_seq),
+    .bins_follows           (bins_follows),
     .bins_down              (bins_down)
   );
 
--- a/rtl/bsp_pair.sv
+++ b/rtl/bsp_pair.sv
@@ -6,7 +6,7 @@ module bsp_pair (
   input  logic             start,
   input  logic [3:0][15:0] list_range,
   input  logic [3:0]       list_present,
-  input  logic [5:0]       list_sequence,
+  input  logic             list_follows,
   input  logic             list_down,
   input  logic             shift,
   output logic             done,
@@ -16,7 +16,6 @@ module bsp_pair (
   logic             earlier_valid;
   logic [3:0][15:0] earlier_range;
   logic [3:0]       earlier_present;
-  logic [5:0]       earlier_sequence;
   logic             earlier_down;
 
   logic             linked;
@@ -56,7 +55,9 @@ module bsp_pair (
   logic [3:0][15:0] field;
 
   // Check the pairing rule
-  assign linked = earlier_valid && list_sequence == earlier_sequence + 6'd1 && list_down != earlier_down && list_present[0] && earlier_present[0];
+  // The held list is that of the start directly before this record's only when that start's record
+  // was kept whole, which the de-ramp unit marks in list_follows.
+  assign linked = earlier_valid && list_follows && list_down != earlier_down && list_present[0] && earlier_present[0];
 
   assign later_value = list_range[rank];
   assign last_rank = rank == 2'd3 || !list_present[rank + 2'd1];
@@ -99,7 +100,6 @@ module bsp_pair (
     if (done) begin
       earlier_range <= list_range;
       earlier_present <= list_present;
-      earlier_sequence <= list_sequence;
       earlier_down <= list_down;
     end
   end
--- a/rtl/bsp_peak.sv
+++ b/rtl/bsp_peak.sv
@@ -12,6 +12,7 @@ module bsp_peak (
   input  logic             bins_last,
   input  logic [5:0]       bins_exp,
   input  logic [5:0]       bins_seq,
+  input  logic             bins_follows,
   input  logic             bins_down,
   output logic             pk_valid,
   input  logic             pk_ready,
@@ -50,6 +51,7 @@ module bsp_peak (
 
   logic [5:0]       record_exponent;
   logic [5:0]       record_sequence;
+  logic             record_follows;
   logic             record_down;
 
   logic [15:0]      lower_first_magnitude;
@@ -142,6 +144,7 @@ module bsp_peak (
     if (accept && bins_first) begin
       record_exponent <= bins_exp;
       record_sequence <= bins_seq;
+      record_follows <= bins_follows;
       record_down <= bins_down;
     end
   end
@@ -433,7 +436,7 @@ module bsp_peak (
     .start         (pair_start),
     .list_range    (word_range),
     .list_present  (pair_present),
-    .list_sequence (record_sequence),
+    .list_follows  (record_follows),
     .list_down     (record_down),
     .shift         (push),
     .done          (pair_done),
--- a/rtl/bsp_recbuf.sv
+++ b/rtl/bsp_recbuf.sv
@@ -10,6 +10,7 @@ module bsp_recbuf (
   input  logic             fill_half,
   input  logic             fill_down,
   input  logic [5:0]       fill_seq,
+  input  logic             fill_follows,
   input  logic             fill_abandon,
   input  logic             abandon_half,
   input  logic             fill_done,
@@ -25,6 +26,7 @@ module bsp_recbuf (
   output logic             rec_half,
   output logic             rec_down,
   output logic [5:0]       rec_seq,
+  output logic             rec_follows,
   output logic [15:0]      rec_maxmag,
   input  logic             rec_take,
   input  logic             rec_free,
@@ -46,6 +48,7 @@ module bsp_recbuf (
   logic [1:0][1:0]  half_state;
   logic [1:0]       half_down;
   logic [1:0][5:0]  half_seq;
+  logic [1:0]       half_follows;
   logic [1:0][15:0] half_maxmag;
 
   logic [1:0]       queue_count;
@@ -98,6 +101,7 @@ module bsp_recbuf (
       if (fill_start && fill_half == 1'(half)) begin
         half_down[half] <= fill_down;
         half_seq[half] <= fill_seq;
+        half_follows[half] <= fill_follows;
       end
       if (fill_done && done_half == 1'(half)) begin
         half_maxmag[half] <= done_maxmag;
@@ -127,6 +131,7 @@ module bsp_recbuf (
   assign rec_half = queue_head;
   assign rec_down = half_down[queue_head];
   assign rec_seq = half_seq[queue_head];
+  assign rec_follows = half_follows[queue_head];
   assign rec_maxmag = half_maxmag[queue_head];
 
   // Give the de-ramp writes priority over engine reads
--- a/rtl/bsp_sequencer.sv
+++ b/rtl/bsp_sequencer.sv
@@ -8,6 +8,7 @@ module bsp_sequencer (
   input  logic             rec_half,
   input  logic             rec_down,
   input  logic [5:0]       rec_seq,
+  input  logic             rec_follows,
   input  logic [15:0]      rec_maxmag,
   output logic             rec_take,
   output logic             rec_free,
@@ -55,6 +56,7 @@ module bsp_sequencer (
   output logic             bins_last,
   output logic [5:0]       bins_exp,
   output logic [5:0]       bins_seq,
+  output logic             bins_follows,
   output logic             bins_down
 );
 
@@ -320,6 +322,7 @@ module bsp_sequencer (
       record_half <= rec_half;
       bins_down <= rec_down;
       bins_seq <= rec_seq;
+      bins_follows <= rec_follows;
       shift_record <= shift_record_start;
     end
   end
--- a/rtl/katahdin_bsp.sv
+++ b/rtl/katahdin_bsp.sv
@@ -88,6 +88,7 @@ module katahdin_bsp (
   logic             fill_half;
   logic             fill_down;
   logic [5:0]       fill_seq;
+  logic             fill_follows;
   logic             fill_abandon;
   logic             abandon_half;
   logic             fill_done;
@@ -103,6 +104,7 @@ module katahdin_bsp (
   logic             rec_half;
   logic             rec_down;
   logic [5:0]       rec_seq;
+  logic             rec_follows;
   logic [15:0]      rec_maxmag;
   logic             rec_take;
   logic             rec_free;
@@ -119,6 +121,7 @@ module katahdin_bsp (
   logic             bins_last;
   logic [5:0]       bins_exp;
   logic [5:0]       bins_seq;
+  logic             bins_follows;
   logic             bins_down;
 
   // Tie the scan outputs low until the chains are stitched
@@ -245,6 +248,7 @@ module katahdin_bsp (
     .fill_half    (fill_half),
     .fill_down    (fill_down),
     .fill_seq     (fill_seq),
+    .fill_follows (fill_follows),
     .fill_abandon (fill_abandon),
     .abandon_half (abandon_half),
     .fill_done    (fill_done),
@@ -271,6 +275,7 @@ module katahdin_bsp (
     .fill_half     (fill_half),
     .fill_down     (fill_down),
     .fill_seq      (fill_seq),
+    .fill_follows  (fill_follows),
     .fill_abandon  (fill_abandon),
     .abandon_half  (abandon_half),
     .fill_done     (fill_done),
@@ -285,6 +290,7 @@ module katahdin_bsp (
     .rec_half      (rec_half),
     .rec_down      (rec_down),
     .rec_seq       (rec_seq),
+    .rec_follows   (rec_follows),
     .rec_maxmag    (rec_maxmag),
     .rec_take      (rec_take),
     .rec_free      (rec_free),
@@ -305,6 +311,7 @@ module katahdin_bsp (
     .rec_half      (rec_half),
     .rec_down      (rec_down),
     .rec_seq       (rec_seq),
+    .rec_follows   (rec_follows),
     .rec_maxmag    (rec_maxmag),
     .rec_take      (rec_take),
     .rec_free      (rec_free),
@@ -320,6 +327,7 @@ module katahdin_bsp (
     .bins_last     (bins_last),
     .bins_exp      (bins_exp),
     .bins_seq      (bins_seq),
+    .bins_follows  (bins_follows),
     .bins_down     (bins_down),
     .tbl_req       (tbl_req),
     .tbl_write     (tbl_write),
@@ -345,6 +353,7 @@ module katahdin_bsp (
     .bins_last     (bins_last),
     .bins_exp      (bins_exp),
     .bins_seq      (bins_seq),
+    .bins_follows  (bins_follows),
     .bins_down     (bins_down),
     .pk_valid      (pk_valid),
     .pk_ready      (pk_ready),
--- a/tb/bsp_tb.sv
+++ b/tb/bsp_tb.sv
@@ -141,6 +141,7 @@ module bsp_tb;
   real period_ns = 8.695;
   int mismatch_limit = 1;
   longint watchdog_edges = 400000;
+  longint watchdog_start = 0;
   bit revision_final = 1'b0;
 
   // Time in clk rising edges
@@ -186,6 +187,14 @@ module bsp_tb;
   int previous_start = -1;
   bit case_order_kept = 1'b1;
 
+  // Pairing check by record starts
+  logic [15:0] start_pair_fields [0:MAX_STARTS - 1];
+  logic [63:0] pair_words [0:7];
+  int pair_count = 0;
+  logic [63:0] held_words [0:7];
+  int held_count = 0;
+  int held_start = -1;
+
   // Expected peak words in order
   logic [64:0] expected_words [$];
   logic [64:0] expected_masks [$];
@@ -335,7 +344,7 @@ module bsp_tb;
 
   // Watchdog
   always @(negedge clk)
-    if (edge_count > watchdog_edges)
+    if (edge_count - watchdog_start > watchdog_edges)
       fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_edges));
 
   // Check the AXI outputs around an AXI reset
@@ -346,11 +355,13 @@ module bsp_tb;
         fail("an AXI output is high while aresetn holds the AXI side idle");
     end
 
-    // Readies fall at the edge that samples aresetn low, one edge ahead of the other outputs
+    // Readies and valids fall at the edge that samples aresetn low, one edge ahead of the other outputs,
+    // so that no handshake completes at the next aclk edge
     if (!aclk && (axi_reset_edges >= 1 || axi_previous_reset_edges >= 1)
-        && (s_axi_awready || s_axi_wready || s_axi_arready))
-      fail($sformatf("an AXI ready is high at aclk edge %0d while the AXI side is in reset (aresetn sampled low at edge %0d)",
-                     edge_count + 1, axi_reset_low_edge));
+        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
+      fail($sformatf("an AXI ready or valid is high at aclk edge %0d while the AXI side is in reset (aresetn sampled low at edge %0d): awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
+                     edge_count + 1, axi_reset_low_edge, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
+                     s_axi_rvalid));
   end
 
   // Note the edges at which irq last rose and fell
@@ -482,6 +493,19 @@ module bsp_tb;
     start = expected_starts.pop_front();
     index = expected_indexes.pop_front();
     words_checked++;
+
+    // Collect the list for the pairing check by record starts
+    if (pair_count < 8)
+      pair_words[pair_count] = data;
+    pair_count++;
+    start_pair_fields[start] |= data[63:48];
+`ifdef BSP_FINAL
+
+    // Forget the list held by the final revision's check on SEQ unless this list's start directly
+    // follows the held list's start, because SEQ repeats every 32 starts, dropped ones included
+    if (index == 0 && (held_start < 0 || start_previous[start] != held_start))
+      earlier_length = 0;
+`endif
     if (((got ^ expected) & mask) != '0) begin
       mismatches++;
       $display("MISMATCH %s: case %s record %0d seq %0d word %0d at edge %0d: expected %017h, got %017h (differing bits %017h)",
@@ -510,6 +534,7 @@ module bsp_tb;
 
     // Close the list
     if (expected[64]) begin
+      check_list_pairing(start);
       start_done_edge[start] = taken_edge;
       lists_done++;
       if (expected[42])
@@ -520,6 +545,81 @@ module bsp_tb;
     end
   endfunction
 
+  // Recompute the pairing fields of a finished list from the list of the record start directly before
+  // it. A dropped or abandoned start has no list, so the list after it pairs with none.
+  function automatic void check_list_pairing(input int start);
+    bit linked;
+    bit taken [0:3];
+    int count;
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
+    int paired;
+    logic [15:0] expected;
+    logic [63:0] word;
+    count = pair_count < 8 ? pair_count : 8;
+    linked = revision_final && held_start >= 0 && start_previous[start] == held_start && held_count > 0
+             && start_down[start] != start_down[held_start] && !pair_words[0][42] && !held_words[0][42];
+    foreach (taken[index])
+      taken[index] = 1'b0;
+    paired = 0;
+
+    for (int rank = 0; rank < count; rank++) begin
+      word = pair_words[rank];
+      later_value = int'($signed(word[15:0]));
+      later_size = later_value < 0 ? -later_value : later_value;
+
+      // Take the nearest free earlier word of rank 0 to 3, ties to the lower rank
+      choice = -1;
+      best = 0;
+      for (int other = 0; other < held_count && other < 4; other++) begin
+        earlier_value = int'($signed(held_words[other][15:0]));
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
+        earlier_value = int'($signed(held_words[choice][15:0]));
+        up = start_down[start] ? earlier_value : later_value;
+        down = start_down[start] ? later_value : earlier_value;
+        pair_range = (up - down) >>> 7;
+        pair_velocity = (up + down) >>> 6;
+        pair_range = pair_range < 0 ? 0 : pair_range > 511 ? 511 : pair_range;
+        pair_velocity = pair_velocity < -32 ? -32 : pair_velocity > 31 ? 31 : pair_velocity;
+        expected = {1'b1, 9'(pair_range), 6'(pair_velocity)};
+        paired++;
+      end
+      if (word[63:48] != expected)
+        fail($sformatf("record %0d (seq %0d) rank %0d: bits 63:48 are %04h, pairing with the list of the start before gives %04h",
+                       start_record[start], start_sequence[start], rank, word[63:48], expected));
+    end
+    if (linked)
+      progress($sformatf("list of record %0d (seq %0d) follows that of record %0d (seq %0d): %0d pairing fields recomputed",
+                         start_record[start], start_sequence[start], start_record[held_start], start_sequence[held_start],
+                         paired));
+
+    // Hold the list for the next one
+    held_words = pair_words;
+    held_count = count;
+    held_start = start;
+    pair_count = 0;
+  endfunction
+
   // Drive pk_ready and watch the peak stream
   always @(negedge clk) begin
     ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
@@ -538,6 +638,8 @@ module bsp_tb;
       expected_indexes.delete();
       in_flight = 0;
       flush_edge = 0;
+      pair_count = 0;
+      held_start = -1;
     end
 
     // Hold a word until it is taken, or until a core reset drops it at rst_n's edge + 3
@@ -901,7 +1003,7 @@ module bsp_tb;
 
     // Point at this copy's cases again, because the line above differs between the two trees that
     // this patch applies to (the base, and the final after the velocity patch)
-    folder = {revision_final ? "build/final_velocity_empty_irq" : "build/base_empty_irq", "/tests/cases/", name, "/"};
+    folder = {revision_final ? "build/final_v2" : "build/base_v2", "/tests/cases/", name, "/"};
 
     // Refuse a missing file
     foreach (files[index]) begin
@@ -1107,6 +1209,7 @@ module bsp_tb;
     start_last_edge[start] = 0;
     start_done_edge[start] = 0;
     start_previous[start] = previous_start;
+    start_pair_fields[start] = '0;
     next_sequence = (next_sequence + 1) % 64;
 
     // Track whether the case's own order still holds
@@ -1319,14 +1422,36 @@ module bsp_tb;
     progress($sformatf("clk period %0.3f ns, %s revision", period_ns, revision_final ? string'("final") : string'("base")));
   endtask
 
-  // Check that nothing is left and pass
-  task automatic finish_run();
+  // Check that nothing is left of a test
+  task automatic close_test();
     if (expected_words.size() != 0)
       fail($sformatf("%0d expected peak words never came", expected_words.size()));
     if (mismatches != 0)
       fail($sformatf("%0d peak words differ from the reference model", mismatches));
     if (unchecked_pair_words != 0)
-      progress($sformatf("%0d pairing fields not compared, the case's record order was not kept", unchecked_pair_words));
+      progress($sformatf("%0d pairing fields left to the check by record starts, the case's record order was not kept",
+                         unchecked_pair_words));
+    unchecked_pair_words = 0;
+  endtask
+
+  // Reset both domains between two tests of one run
+  task automatic restart_run();
+    ready_mode = READY_HIGH;
+    @(negedge clk);
+    aresetn = 1'b0;
+    pulse_core_reset(8, 1'b0);
+    aresetn = 1'b1;
+    wait_cycles(4);
+
+    // Number the starts afresh, since the reset has dropped every list
+    start_count = 0;
+    watchdog_start = edge_count;
+    watchdog_edges = 400000;
+  endtask
+
+  // Pass the run when nothing is left
+  task automatic finish_run();
+    close_test();
 
     // Leave the verdict to the failure report
     if (failed)
@@ -1786,7 +1911,7 @@ module bsp_tb;
       fail($sformatf("%s: a response came on the other channel", what));
     if (last_edge < reset_edge) begin
       outcome = responses != 0 ? string'("taken before the reset and answered") : string'("taken before the reset, response lost");
-      if (responses > 1 || (responses == 1 && response_edge > reset_edge + 2))
+      if (responses > 1 || (responses == 1 && response_edge > reset_edge))
         fail($sformatf("%s: %0d responses, the last at edge %0d, to an access taken at edge %0d before aresetn at %0d",
                        what, responses, response_edge, last_edge, reset_edge));
     end else begin
@@ -2828,6 +2953,308 @@ module bsp_tb;
     check_counters("after the core resets");
   endtask
 
+  // Drive record starts of one sample each, one every second cycle, in the direction of a case record
+  task automatic send_single_sample_starts(input int count, input int record);
+    int start;
+    for (int index = 0; index < count; index++) begin
+      @(negedge clk);
+      start = note_start(record, 1'b0);
+      smp_valid = 1'b1;
+      smp_first = 1'b1;
+      smp_down = case_record_down[record];
+      smp_i = 12'(index * 53);
+      smp_q = 12'(index * 29);
+      @(negedge clk);
+      drive_no_sample();
+    end
+    smp_valid = 1'b0;
+    smp_first = 1'b0;
+    progress($sformatf("%0d starts of one sample each, the last with seq %0d", count, start_sequence[start]));
+  endtask
+
+  // Wait until a record half is free
+  task automatic wait_half_free(input string what);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    read_word(STATUS_OFFSET, status);
+    while (status[5:4] == 2'b11) begin
+      wait_cycles(200);
+      read_word(STATUS_OFFSET, status);
+      polls++;
+      if (polls > 200)
+        fail($sformatf("%s: no record half became free (STATUS %08h)", what, status));
+    end
+  endtask
+
+  // Check that a taken list is paired, or that every word has bits 63:48 at 0
+  task automatic expect_pairing(input int start, input bit paired, input string what);
+    paired = paired && revision_final;
+    if (start_done_edge[start] == 0)
+      fail($sformatf("%s: the list of record %0d (seq %0d) was not taken", what, start_record[start], start_sequence[start]));
+    if (paired && !start_pair_fields[start][15])
+      fail($sformatf("%s: the list of record %0d (seq %0d) is not paired with the list of the start before it", what,
+                     start_record[start], start_sequence[start]));
+    if (!paired && start_pair_fields[start] != '0)
+      fail($sformatf("%s: the list of record %0d (seq %0d) has bits 63:48 at %04h over its words, expected 0", what,
+                     start_record[start], start_sequence[start], start_pair_fields[start]));
+    progress($sformatf("%s: list of record %0d (seq %0d) %s", what, start_record[start], start_sequence[start],
+                       paired ? string'("paired") : string'("with bits 63:48 at 0 in every word")));
+  endtask
+
+  // Pairing gaps run
+  task automatic run_pairing_gaps();
+    int starts [0:8];
+    int start;
+    int previous;
+    int swept;
+    int following;
+    logic [31:0] status;
+    longint last_edge;
+    longint commit_edge;
+    bit kept;
+    bit down;
+
+    // Drop 64 starts while disabled between an up-chirp and a down-chirp record
+    prepare_case("updown");
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
+    write_word(CTRL_OFFSET, 32'h0);
+    send_single_sample_starts(64, 1);
+    expected_dropped += 64;
+    expect_word(DROPPED_OFFSET, 32'd64, "DROPPED after 64 starts while disabled");
+    write_word(CTRL_OFFSET, 32'h1);
+    send_record(1, RECORD_SAMPLES, 2, 1'b1, starts[1]);
+    wait_list(starts[1]);
+    check_counters("after 64 dropped starts");
+    expect_pairing(starts[1], 1'b0, "down-chirp 65 starts after an up-chirp, 64 dropped");
+
+    // Abandon 64 records of one sample each between an up-chirp and a down-chirp record
+    @(negedge clk);
+    pulse_core_reset(8, 1'b0);
+    wait_cycles(4);
+    prepare_case("updown");
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
+    send_single_sample_starts(64, 1);
+    expect_word(SHORT_OFFSET, 32'd63, "SHORT with the 64th record still open");
+    send_record(1, RECORD_SAMPLES, 2, 1'b1, starts[1]);
+    expected_short += 64;
+    wait_list(starts[1]);
+    check_counters("after 64 abandoned records");
+    expect_pairing(starts[1], 1'b0, "down-chirp 65 starts after an up-chirp, 64 abandoned");
+
+    // Keep four records with pk_ready low, up, down, up, down
+    @(negedge clk);
+    pulse_core_reset(8, 1'b0);
+    wait_cycles(4);
+    prepare_case("updown");
+    ready_mode = READY_LOW;
+    for (int record = 0; record < 4; record++) begin
+      wait_half_free("four records with pk_ready low");
+      send_record(record, RECORD_SAMPLES, 2, 1'b1, starts[record]);
+    end
+    read_word(STATUS_OFFSET, status);
+    if (status[5:4] != 2'b11 || lists_done != 0)
+      fail($sformatf("STATUS reads %08h with %0d lists taken after four records with pk_ready low", status, lists_done));
+
+    // Drop 64 starts on the busy halves, the last a whole record whose samples are discarded
+    send_single_sample_starts(63, 2);
+    send_record(2, RECORD_SAMPLES, 2, 1'b0, start);
+    expected_dropped += 64;
+    read_word(STATUS_OFFSET, status);
+    if (status[5:4] != 2'b11 || lists_done != 0)
+      fail($sformatf("STATUS reads %08h with %0d lists taken after the dropped starts", status, lists_done));
+    expect_word(DROPPED_OFFSET, 32'd64, "DROPPED after 64 starts on busy halves");
+
+    // Release pk_ready and send an up-chirp record
+    ready_mode = READY_HIGH;
+    wait_half_free("after pk_ready rose");
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[4]);
+    wait_list(starts[4]);
+    check_counters("after 64 starts dropped on busy halves");
+    for (int record = 1; record < 4; record++)
+      expect_pairing(starts[record], 1'b1, "record kept with pk_ready low");
+    expect_pairing(starts[4], 1'b0, "up-chirp 65 starts after the last kept record, 64 dropped on busy halves");
+
+    // Clear ENABLE around a record's last sample, then send a record of the other direction. It
+    // pairs only when the record before it was kept, and the directions alternate from one step to
+    // the next so that the held list would pair with it too.
+    @(negedge clk);
+    pulse_core_reset(8, 1'b0);
+    wait_cycles(4);
+    prepare_case("updown");
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, previous);
+    for (int offset = -1; offset <= 2; offset++) begin
+      down = offset == 0 || offset == 2;
+      kept = offset > 0;
+      wait_in_flight_below(1);
+
+      // Start the record so that its last sample is offset edges before the clear's commit edge,
+      // which is even, since aclk edges are odd
+      @(negedge clk);
+      if ((edge_count + offset) % 2 != 0)
+        @(negedge clk);
+      last_edge = edge_count + 2 * RECORD_SAMPLES;
+      commit_edge = last_edge + offset;
+      fork
+        send_record(down ? 3 : 2, RECORD_SAMPLES, 2, kept, start);
+      join_none
+      wait_cycles(4);
+      swept = start_count - 1;
+
+      // Clear ENABLE from a sample point four edges before the commit edge
+      wait_negedge_at(commit_edge - 4);
+      write_word(CTRL_OFFSET, 32'h0);
+      wait (!sample_request);
+      if (start_last_edge[swept] != last_edge || write_address_edge != commit_edge - 1 || write_data_edge != commit_edge - 1)
+        fail($sformatf("scheduling error: last sample at edge %0d, clear taken at edges %0d and %0d, expected %0d and %0d",
+                       start_last_edge[swept], write_address_edge, write_data_edge, last_edge, commit_edge - 1));
+      if (!kept)
+        expected_short++;
+      progress($sformatf("clear of ENABLE committed at edge %0d, last sample of record %0d (seq %0d) at edge %0d: %s",
+                         commit_edge, start_record[swept], start_sequence[swept], last_edge,
+                         kept ? string'("kept") : string'("abandoned")));
+
+      // Send the record of the other direction
+      write_word(CTRL_OFFSET, 32'h1);
+      send_record(down ? 0 : 1, RECORD_SAMPLES, 2, 1'b1, following);
+      wait_list(following);
+      if (kept)
+        expect_pairing(swept, 1'b0, "record of the held list's direction");
+      expect_pairing(following, kept, kept ? string'("record after a kept one") : string'("record after an abandoned one"));
+    end
+    check_counters("after the sweep of ENABLE across the last sample");
+  endtask
+
+  // Hold a write's and a read's responses with bready and rready low, and pulse aresetn for one aclk
+  // cycle. Bready and rready take the given levels at the edge that samples aresetn low, and are high
+  // from the next.
+  task automatic responses_across_axi_reset(input bit bready_at_reset, input bit rready_at_reset, input logic [31:0] value);
+    bit address_taken;
+    bit data_taken;
+    bit read_taken;
+    bit write_answered_at_reset;
+    bit read_answered_at_reset;
+    int cycles;
+    int late_writes;
+    int late_reads;
+    longint reset_edge;
+    string what;
+    what = $sformatf("aresetn with bready %0b and rready %0b at its edge", bready_at_reset, rready_at_reset);
+    address_taken = 1'b0;
+    data_taken = 1'b0;
+    read_taken = 1'b0;
+    cycles = 0;
+
+    // Start from an idle AXI side
+    wait_sample_point();
+    if (!s_axi_awready || !s_axi_wready || !s_axi_arready || s_axi_bvalid || s_axi_rvalid)
+      fail($sformatf("%s: the AXI side is not idle with its readies high", what));
+
+    // Present a THRESHOLD write and a STRAY read together, with bready and rready low
+    wait_drive_point();
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    s_axi_awaddr = THRESHOLD_OFFSET;
+    s_axi_wdata = value;
+    s_axi_wstrb = 4'hF;
+    s_axi_araddr = STRAY_OFFSET;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = 1'b1;
+    write_outstanding = 1'b1;
+    read_outstanding = 1'b1;
+
+    // Await the handshakes and both responses
+    while (!(address_taken && data_taken && read_taken && s_axi_bvalid && s_axi_rvalid)) begin
+      wait_sample_point();
+      if (s_axi_awvalid && s_axi_awready)
+        address_taken = 1'b1;
+      if (s_axi_wvalid && s_axi_wready)
+        data_taken = 1'b1;
+      if (s_axi_arvalid && s_axi_arready)
+        read_taken = 1'b1;
+      wait_drive_point();
+      s_axi_awvalid = !address_taken;
+      s_axi_wvalid = !data_taken;
+      s_axi_arvalid = !read_taken;
+      cycles++;
+      if (cycles > 40) begin
+        fail($sformatf("%s: the write and the read were not both answered", what));
+        return;
+      end
+    end
+    if (s_axi_bresp != OKAY || s_axi_rresp != OKAY || s_axi_rdata != 32'(expected_stray))
+      fail($sformatf("%s: responses %0d and %0d, read data %08h, expected OKAY and STRAY %0d", what, s_axi_bresp,
+                     s_axi_rresp, s_axi_rdata, expected_stray));
+
+    // Keep both responses waiting for two aclk cycles
+    repeat (2) begin
+      wait_sample_point();
+      if (!s_axi_bvalid || !s_axi_rvalid)
+        fail($sformatf("%s: a response fell while its ready was low", what));
+      wait_drive_point();
+    end
+
+    // Pull aresetn low for one aclk cycle
+    aresetn = 1'b0;
+    s_axi_bready = bready_at_reset;
+    s_axi_rready = rready_at_reset;
+    wait_sample_point();
+    write_answered_at_reset = s_axi_bvalid && s_axi_bready;
+    read_answered_at_reset = s_axi_rvalid && s_axi_rready;
+    if (!s_axi_bvalid || !s_axi_rvalid)
+      fail($sformatf("%s: a response fell before the edge that samples aresetn low", what));
+    wait_drive_point();
+    reset_edge = edge_count;
+    aresetn = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    if (axi_reset_low_edge != reset_edge)
+      fail($sformatf("scheduling error: aresetn sampled low at edge %0d, not %0d", axi_reset_low_edge, reset_edge));
+
+    // Expect both valids low in the cycle after the reset edge, and no response handshake from then on
+    wait_sample_point();
+    if (s_axi_bvalid || s_axi_rvalid)
+      fail($sformatf("%s: s_axi_bvalid %0b and s_axi_rvalid %0b in the cycle after aclk edge %0d, which sampled aresetn low",
+                     what, s_axi_bvalid, s_axi_rvalid, reset_edge));
+    write_outstanding = 1'b0;
+    read_outstanding = 1'b0;
+    late_writes = 0;
+    late_reads = 0;
+    for (int cycle = 0; cycle < 8; cycle++) begin
+      if (s_axi_bvalid && s_axi_bready)
+        late_writes++;
+      if (s_axi_rvalid && s_axi_rready)
+        late_reads++;
+      wait_sample_point();
+    end
+    if (late_writes != 0 || late_reads != 0)
+      fail($sformatf("%s: %0d write and %0d read responses taken after aclk edge %0d, which sampled aresetn low", what,
+                     late_writes, late_reads, reset_edge));
+    if (!s_axi_awready || !s_axi_wready || !s_axi_arready)
+      fail($sformatf("%s: the readies are not high again 8 aclk cycles after the reset", what));
+    progress($sformatf("%s (edge %0d): write response %s, read response %s, none offered after the edge", what, reset_edge,
+                       write_answered_at_reset ? string'("taken at the edge") : string'("lost"),
+                       read_answered_at_reset ? string'("taken at the edge") : string'("lost")));
+
+    // Read back the write, which the core carried out before the reset
+    expect_word(THRESHOLD_OFFSET, value, {what, ", THRESHOLD"});
+    expect_word(STRAY_OFFSET, 32'(expected_stray), {what, ", STRAY"});
+  endtask
+
+  // AXI reset run with responses waiting
+  task automatic run_axi_reset_responses();
+    send_strays(3, 2);
+    expected_stray += 3;
+    wait_cycles(10);
+    responses_across_axi_reset(1'b0, 1'b0, 32'h155);
+    responses_across_axi_reset(1'b1, 1'b0, 32'h2AA);
+    responses_across_axi_reset(1'b0, 1'b1, 32'h0F0);
+    expect_word(CTRL_OFFSET, 32'h0, "CTRL after the AXI resets");
+    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after the AXI resets");
+    check_counters("after the AXI resets with responses waiting");
+  endtask
+
   // Pairing run
   task automatic run_pairing();
     ready_mode = READY_UNEVEN;
@@ -2865,44 +3292,69 @@ module bsp_tb;
 
   // Run the test named on the command line
   initial begin
+    string test_list;
+    int name_start;
+    int tests_run;
     foreach (phasor_known[index])
       phasor_known[index] = 1'b0;
     foreach (correction_known[index])
       correction_known[index] = 1'b0;
     foreach (twiddle_known[index])
       twiddle_known[index] = 1'b0;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "";
     if (!$value$plusargs("mismatch_limit=%d", mismatch_limit))
       mismatch_limit = 1;
+    test_name = test_list;
     start_run();
-    case (test_name)
-      "workload": begin
-        watchdog_edges = 200000;
-        run_workload();
-      end
-      "resets": run_resets();
-      "idle_reset": run_idle_reset();
-      "axi_reset": run_axi_reset();
-      "axi": run_axi();
-      "overrun": run_overrun();
-      "backpressure": run_backpressure();
-      "cases": begin
-        watchdog_edges = 600000;
-        run_cases();
-      end
-      "reload": run_reload();
-      "pairing": run_pairing();
-      "empty_irq": begin
-        watchdog_edges = 600000;
-        run_empty_irq();
-      end
-      "counters": begin
-        watchdog_edges = 600000;
-        run_counters();
+
+    // Run each test of a comma-separated list, with both domains reset in between
+    name_start = 0;
+    tests_run = 0;
+    for (int position = 0; position <= test_list.len(); position++) begin
+      if (position < test_list.len() && test_list[position] != ",")
+        continue;
+      test_name = test_list.substr(name_start, position - 1);
+      name_start = position + 1;
+      if (tests_run > 0) begin
+        close_test();
+        restart_run();
+        progress("both domains reset for the next test");
       end
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+      tests_run++;
+      case (test_name)
+        "workload": begin
+          watchdog_edges = 200000;
+          run_workload();
+        end
+        "resets": run_resets();
+        "idle_reset": run_idle_reset();
+        "axi_reset": run_axi_reset();
+        "axi_reset_responses": run_axi_reset_responses();
+        "axi": run_axi();
+        "overrun": run_overrun();
+        "backpressure": run_backpressure();
+        "cases": begin
+          watchdog_edges = 600000;
+          run_cases();
+        end
+        "reload": run_reload();
+        "pairing": run_pairing();
+        "pairing_gaps": begin
+          watchdog_edges = 600000;
+          run_pairing_gaps();
+        end
+        "empty_irq": begin
+          watchdog_edges = 600000;
+          run_empty_irq();
+        end
+        "counters": begin
+          watchdog_edges = 600000;
+          run_counters();
+        end
+        default: fail($sformatf("unknown test '%s'", test_name));
+      endcase
+    end
     finish_run();
   end
 
