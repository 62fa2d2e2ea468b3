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
@@ -901,7 +901,7 @@ module bsp_tb;
 
     // Point at this copy's cases again, because the line above differs between the two trees that
     // this patch applies to (the base, and the final after the velocity patch)
-    folder = {revision_final ? "build/final_velocity_empty_irq" : "build/base_empty_irq", "/tests/cases/", name, "/"};
+    folder = {revision_final ? "build/final_v2" : "build/base_v2", "/tests/cases/", name, "/"};
 
     // Refuse a missing file
     foreach (files[index]) begin
