--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -176,6 +176,22 @@
     return case, check_no_peak
 
 
+EMPTY_RECORDS = [True, False, False, True]
+
+
+def empty_lists():
+    case = Case("empty_lists", "Records alternate up and down. Records 0 and 3 hold receiver noise alone, so each "
+                "list is one EMPTY word, and records 1 and 2 hold a static target at range 140 bins and a moving one "
+                "at 260 bins. Record 1 follows an empty list and record 3 is empty, so only record 2 pairs, with "
+                "record 1. Every record is accepted.")
+    for index, empty in enumerate(EMPTY_RECORDS):
+        down = index % 2 == 1
+        targets = [] if empty else [(signals.target_bin(140, 0, down), 600), (signals.target_bin(260, 1.5, down), 400)]
+        case.add(signals.beat_record(targets, 3.0, 2000 + index, down=down), down)
+    case.threshold = 0x080
+    return case, check_empty_lists
+
+
 def dispersion():
     case = Case("dispersion", "Two records whose targets are spread by segment-dependent dispersion and are "
                 "sharp only after the centred correction, whose group delay stays within 12 taps and whose "
@@ -488,6 +504,23 @@
     assert len(base) == 1 and base[0][1] >> 42 & 1 == 1
 
 
+def check_empty_lists(case, outcome):
+    base, final, owners, results, statistics = outcome
+    for record, empty in enumerate(EMPTY_RECORDS):
+        words = [word for (last, word), owner in zip(base, owners) if owner == record]
+        if empty:
+            # Keep EXP, DOWN and SEQ, with RANGE, MAG, RANK and PAIR at 0
+            assert len(words) == 1 and words[0] >> 42 & 1 == 1, f"record {record}: words {words}"
+            assert words[0] & 0xFFFF_0380_FFFF_FFFF == 0, f"record {record}: empty word {words[0]:016x}"
+            assert words[0] >> 38 & 1 == record % 2, f"record {record}: empty word {words[0]:016x}"
+        else:
+            assert len(words) >= 2 and all(word >> 42 & 1 == 0 for word in words), f"record {record}: words {words}"
+    unpaired(final, owners, 1)
+    unpaired(final, owners, 3)
+    paired = [word >> 63 for (last, word), owner in zip(final, owners) if owner == 2]
+    assert paired[:2] == [1, 1], f"record 2 paired {paired}"
+
+
 def check_dispersion(case, outcome):
     base, final, owners, results, statistics = outcome
     for segment in range(6):
@@ -606,6 +639,9 @@
             dispersion, reload, short, floor_edge, list_lengths, ties, alignment, sole_segment,
             tie_order]
 
+# Add the empty-list case of release 1.3
+BUILDERS.append(empty_lists)
+
 
 # Write case files
 
--- a/rtl/bsp_regfile.sv
+++ b/rtl/bsp_regfile.sv
@@ -26,6 +26,7 @@
   input  logic        evt_short,
   input  logic        evt_stray,
   input  logic        evt_list_done,
+  input  logic        list_empty,
 
   output logic        tbl_req,
   output logic        tbl_write,
@@ -45,6 +46,9 @@
   localparam logic [31:0] REVISION_ID = 32'h4B42_0001;
 `endif
 
+  // Mark the EMPTY interrupt in ID bit 2
+  localparam logic [31:0] ID_VALUE = REVISION_ID | 32'h0000_0004;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
@@ -67,8 +71,8 @@
   logic        gated_clk;
   logic        gate_enable;
   logic [1:0]  state;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
   logic [15:0] count_records;
   logic [15:0] count_dropped;
   logic [15:0] count_short;
@@ -85,8 +89,8 @@
   logic        idle;
   logic        table_allowed;
   logic        register_write;
-  logic [1:0]  irq_clear;
-  logic [1:0]  irq_set;
+  logic [2:0]  irq_clear;
+  logic [2:0]  irq_set;
   logic [5:0]  status;
   logic [31:0] register_rdata;
   logic        table_done;
@@ -121,7 +125,8 @@
   // Collect the interrupt bits
   assign irq_set[0] = evt_list_done;
   assign irq_set[1] = evt_dropped | evt_short | evt_stray;
-  assign irq_clear = (register_write & (register_index == REG_IRQ_STATUS) & req_wstrb[0]) ? req_wdata[1:0] : 2'b00;
+  assign irq_set[2] = evt_list_done & list_empty;
+  assign irq_clear = (register_write & (register_index == REG_IRQ_STATUS) & req_wstrb[0]) ? req_wdata[2:0] : 3'b000;
   assign irq_level = |(irq_status & irq_enable);
 
   // Build the status word
@@ -134,12 +139,12 @@
   // Select the register read data
   always_comb begin
     case (register_index)
-      REG_ID:         register_rdata = REVISION_ID;
+      REG_ID:         register_rdata = ID_VALUE;
       REG_CTRL:       register_rdata = {31'd0, enable};
       REG_STATUS:     register_rdata = {26'd0, status};
       REG_THRESHOLD:  register_rdata = {20'd0, threshold};
-      REG_IRQ_STATUS: register_rdata = {30'd0, irq_status};
-      REG_IRQ_ENABLE: register_rdata = {30'd0, irq_enable};
+      REG_IRQ_STATUS: register_rdata = {29'd0, irq_status};
+      REG_IRQ_ENABLE: register_rdata = {29'd0, irq_enable};
       REG_RECORDS:    register_rdata = {16'd0, count_records};
       REG_DROPPED:    register_rdata = {16'd0, count_dropped};
       REG_SHORT:      register_rdata = {16'd0, count_short};
@@ -153,7 +158,7 @@
     if (rst) begin
       enable <= 1'b0;
       threshold <= 12'h040;
-      irq_enable <= 2'b00;
+      irq_enable <= 3'b000;
     end else if (register_write) begin
       if (register_index == REG_CTRL && req_wstrb[0]) begin
         enable <= req_wdata[0];
@@ -165,7 +170,7 @@
         threshold[11:8] <= req_wdata[11:8];
       end
       if (register_index == REG_IRQ_ENABLE && req_wstrb[0]) begin
-        irq_enable <= req_wdata[1:0];
+        irq_enable <= req_wdata[2:0];
       end
     end
   end
@@ -173,7 +178,7 @@
   // Set and clear the interrupt status, the set winning
   always_ff @(posedge gated_clk) begin
     if (rst) begin
-      irq_status <= 2'b00;
+      irq_status <= 3'b000;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
     end
--- a/rtl/katahdin_bsp.sv
+++ b/rtl/katahdin_bsp.sv
@@ -195,6 +195,7 @@
     .evt_short        (evt_short),
     .evt_stray        (evt_stray),
     .evt_list_done    (evt_list_done),
+    .list_empty       (pk_data[42]),
     .tbl_req          (tbl_req),
     .tbl_write        (tbl_write),
     .tbl_sel          (tbl_sel),
--- a/tb/bsp_tb.sv
+++ b/tb/bsp_tb.sv
@@ -25,6 +25,11 @@
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0040;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
 
+  // Release 1.3 sets ID bit 2 for the EMPTY interrupt
+  localparam logic [31:0] ID_EMPTY_IRQ = 32'h0000_0004;
+  localparam logic [31:0] ID_BASE_EMPTY_IRQ = ID_BASE | ID_EMPTY_IRQ;
+  localparam logic [31:0] ID_FINAL_EMPTY_IRQ = ID_FINAL | ID_EMPTY_IRQ;
+
   // Responses
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -188,6 +193,7 @@
   int expected_indexes [$];
   int in_flight = 0;
   int lists_done = 0;
+  int empty_lists_done = 0;
   int words_checked = 0;
   int mismatches = 0;
   int unchecked_pair_words = 0;
@@ -338,6 +344,24 @@
                      edge_count + 1, axi_reset_low_edge));
   end
 
+  // Note the edges at which irq last rose and fell
+  longint irq_rise_edge = 0;
+  longint irq_fall_edge = 0;
+  logic irq_before = 1'b0;
+
+  always @(negedge clk) begin
+    if (irq === 1'b1 && irq_before !== 1'b1)
+      irq_rise_edge = edge_count;
+    if (irq === 1'b0 && irq_before === 1'b1)
+      irq_fall_edge = edge_count;
+    irq_before = irq;
+  end
+
+  // Find the first aclk edge after a clk edge
+  function automatic longint aclk_edge_after(input longint clk_edge);
+    return clk_edge[0] ? clk_edge + 2 : clk_edge + 1;
+  endfunction
+
   // Check the readies around a core reset
   always @(negedge clk) begin
     longint first_aclk_edge;
@@ -399,6 +423,8 @@
     if (expected[64]) begin
       start_done_edge[start] = taken_edge;
       lists_done++;
+      if (expected[42])
+        empty_lists_done++;
       in_flight--;
       $display("[%0d] %s: list of record %0d (seq %0d) taken, %0d words checked so far", taken_edge, test_name,
                start_record[start], start_sequence[start], words_checked);
@@ -425,8 +451,9 @@
       flush_edge = 0;
     end
 
-    // Hold a word until it is taken
-    if (monitors_on && word_held && core_reset_low_edge <= word_held_edge) begin
+    // Hold a word until it is taken, or until a core reset drops it at rst_n's edge + 3
+    if (monitors_on && word_held && core_reset_low_edge <= word_held_edge
+        && !(edge_count >= core_reset_low_edge + 3 && word_held_edge < core_reset_low_edge + 3)) begin
       if (!pk_valid)
         fail("pk_valid fell before its word was taken");
       else if (pk_data != held_data || pk_last != held_last)
@@ -735,6 +762,15 @@
                        expected_dropped, expected_short, expected_stray));
   endtask
 
+  // Check IRQ_STATUS against the events since the core's reset, when nothing has cleared it
+  task automatic check_irq_status(input string what);
+    logic [31:0] expected;
+    expected = {29'd0, empty_lists_done != 0, expected_dropped + expected_short + expected_stray != 0, lists_done != 0};
+    expect_word(IRQ_STATUS_OFFSET, expected, {what, ", IRQ_STATUS"});
+    progress($sformatf("%s: IRQ_STATUS %08h after %0d lists, %0d of them empty", what, expected, lists_done,
+                       empty_lists_done));
+  endtask
+
   // Wait until the block is idle
   task automatic wait_idle(input string what);
     logic [31:0] status;
@@ -774,6 +810,10 @@
     files = '{"meta.hex", "phasor.hex", "correction.hex", "twiddle.hex", "records.hex", "expected_base.hex",
               "expected_final.hex", "record_of_word.hex"};
 
+    // Point at this copy's cases again, because the line above differs between the two trees that
+    // this patch applies to (the base, and the final after the velocity patch)
+    folder = {revision_final ? "build/final_velocity_empty_irq" : "build/base_empty_irq", "/tests/cases/", name, "/"};
+
     // Refuse a missing file
     foreach (files[index]) begin
       handle = $fopen({folder, files[index]}, "r");
@@ -1144,6 +1184,7 @@
     expected_short = 0;
     expected_stray = 0;
     lists_done = 0;
+    empty_lists_done = 0;
     progress($sformatf("rst_n sampled low at edge %0d, high again at edge %0d", core_reset_low_edge, core_reset_high_edge));
 
     // Offer samples before and at the first edge that handles them
@@ -1180,9 +1221,9 @@
     core_reset_high_edge = edge_count + 1;
     monitors_on = 1'b1;
     read_word(ID_OFFSET, identifier);
-    if (identifier == ID_FINAL)
+    if (identifier == ID_FINAL_EMPTY_IRQ)
       revision_final = 1'b1;
-    else if (identifier == ID_BASE)
+    else if (identifier == ID_BASE_EMPTY_IRQ)
       revision_final = 1'b0;
     else
       fail($sformatf("ID reads %08h, neither revision", identifier));
@@ -1448,8 +1489,8 @@
     send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
     wait_cycles(1500);
     progress("aresetn during a register write while record 0 is processed");
-    reset_near_access(1'b0, 1'b1, 0, IRQ_ENABLE_OFFSET, 32'h3, 6, performed);
-    expect_word(IRQ_ENABLE_OFFSET, performed ? 32'h3 : 32'h0, "IRQ_ENABLE written across aresetn");
+    reset_near_access(1'b0, 1'b1, 0, IRQ_ENABLE_OFFSET, 32'h7, 6, performed);
+    expect_word(IRQ_ENABLE_OFFSET, performed ? 32'h7 : 32'h0, "IRQ_ENABLE written across aresetn");
     wait_list(starts[0]);
     check_counters("after aresetn in mid-traffic");
     write_word(IRQ_ENABLE_OFFSET, 32'h0);
@@ -1491,7 +1532,7 @@
     end
     for (int offset = -3; offset <= 3; offset++) begin
       reset_near_access(1'b0, 1'b0, offset, PHASOR_BASE + 16'(4 * (10 + offset)), phasor_shadow[10 + offset], 2, performed);
-      expect_word(ID_OFFSET, revision_final ? ID_FINAL : ID_BASE, "first read after aresetn");
+      expect_word(ID_OFFSET, revision_final ? ID_FINAL_EMPTY_IRQ : ID_BASE_EMPTY_IRQ, "first read after aresetn");
     end
 
     // Restore the tables
@@ -1531,14 +1572,14 @@
     wait_cycles(20);
 
     // Read every register at its reset value
-    expect_word(ID_OFFSET, revision_final ? ID_FINAL : ID_BASE, "ID after rst_n");
+    expect_word(ID_OFFSET, revision_final ? ID_FINAL_EMPTY_IRQ : ID_BASE_EMPTY_IRQ, "ID after rst_n");
     expect_word(CTRL_OFFSET, 32'h0, "CTRL after rst_n");
     expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after rst_n");
     expect_word(THRESHOLD_OFFSET, THRESHOLD_RESET, "THRESHOLD after rst_n");
     expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after rst_n and one dropped start");
     expect_word(IRQ_ENABLE_OFFSET, 32'h0, "IRQ_ENABLE after rst_n");
     check_counters("after rst_n and one dropped start");
-    write_word(IRQ_STATUS_OFFSET, 32'h3);
+    write_word(IRQ_STATUS_OFFSET, 32'h7);
     expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS cleared");
 
     // Send a record on the kept tables
@@ -1736,10 +1777,10 @@
     // Program every RW register
     write_word(CTRL_OFFSET, 32'h1);
     write_word(THRESHOLD_OFFSET, 32'hABC);
-    write_word(IRQ_ENABLE_OFFSET, 32'h3);
+    write_word(IRQ_ENABLE_OFFSET, 32'h7);
     expect_word(CTRL_OFFSET, 32'h1, "CTRL programmed");
     expect_word(THRESHOLD_OFFSET, 32'hABC, "THRESHOLD programmed");
-    expect_word(IRQ_ENABLE_OFFSET, 32'h3, "IRQ_ENABLE programmed");
+    expect_word(IRQ_ENABLE_OFFSET, 32'h7, "IRQ_ENABLE programmed");
     expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after strays");
     expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS while idle and enabled");
     check_counters("before the idle resets");
@@ -1753,7 +1794,7 @@
     aresetn = 1'b1;
     expect_word(THRESHOLD_OFFSET, 32'hABC, "THRESHOLD after aresetn");
     expect_word(CTRL_OFFSET, 32'h1, "CTRL after aresetn");
-    expect_word(IRQ_ENABLE_OFFSET, 32'h3, "IRQ_ENABLE after aresetn");
+    expect_word(IRQ_ENABLE_OFFSET, 32'h7, "IRQ_ENABLE after aresetn");
     expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after aresetn");
     check_counters("after aresetn while idle");
     expect_irq(1'b1, "irq after aresetn");
@@ -1765,7 +1806,7 @@
     pulse_core_reset(16, 1'b0);
     wait_cycles(4);
     read_word(ID_OFFSET, identifier);
-    if (identifier != (revision_final ? ID_FINAL : ID_BASE))
+    if (identifier != (revision_final ? ID_FINAL_EMPTY_IRQ : ID_BASE_EMPTY_IRQ))
       fail($sformatf("ID reads %08h after rst_n", identifier));
     expect_word(CTRL_OFFSET, 32'h0, "CTRL after rst_n");
     expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after rst_n");
@@ -1834,7 +1875,7 @@
     expect_word(THRESHOLD_OFFSET, 32'hF40, "THRESHOLD after a write of byte 1");
     write_word(THRESHOLD_OFFSET, 32'h0, 4'b0001);
     expect_word(THRESHOLD_OFFSET, 32'hF00, "THRESHOLD after a write of byte 0");
-    write_word(IRQ_ENABLE_OFFSET, 32'h3, 4'b0000);
+    write_word(IRQ_ENABLE_OFFSET, 32'h7, 4'b0000);
     expect_word(IRQ_ENABLE_OFFSET, 32'h0, "IRQ_ENABLE after a write with no strobe");
     write_word(THRESHOLD_OFFSET, case_meta[1]);
     progress("byte strobes checked on tables and registers");
@@ -1880,7 +1921,7 @@
     read_only = '{ID_OFFSET, STATUS_OFFSET, RECORDS_OFFSET, DROPPED_OFFSET, SHORT_OFFSET, STRAY_OFFSET};
     foreach (read_only[index])
       write_word(read_only[index], 32'hFFFF_FFFF);
-    expect_word(ID_OFFSET, revision_final ? ID_FINAL : ID_BASE, "ID after a write");
+    expect_word(ID_OFFSET, revision_final ? ID_FINAL_EMPTY_IRQ : ID_BASE_EMPTY_IRQ, "ID after a write");
     expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after a write");
     check_counters("after writes to the counters");
 
@@ -2233,6 +2274,7 @@
       prepare_case(names[index]);
       send_case(DROP_BY_CUT);
       check_counters({"after case ", names[index]});
+      check_irq_status({"after case ", names[index]});
     end
   endtask
 
@@ -2288,6 +2330,415 @@
     check_counters("after the reload");
   endtask
 
+  // Hold an empty list's word until it is scheduled, with IRQ_STATUS cleared
+  task automatic hold_empty_list(output int start);
+    ready_mode = READY_HOLD_LAST;
+    ready_take_edge = 0;
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, start);
+    while (!(pk_valid && pk_last))
+      @(negedge clk);
+    write_word(IRQ_STATUS_OFFSET, 32'h7);
+    expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS with an empty list held");
+  endtask
+
+  // Take an empty list's word offset cycles from the handshake of a clear of EMPTY or of a read of
+  // IRQ_STATUS. The access is taken at edge base + 7 and commits at base + 8.
+  task automatic take_empty_near_access(input bit write, input int offset, output logic [31:0] data);
+    int start;
+    longint base;
+    hold_empty_list(start);
+
+    // Schedule the take, then the access
+    wait_sample_point();
+    base = edge_count;
+    ready_take_edge = base + 7 + offset;
+    repeat (2)
+      wait_sample_point();
+    if (write) begin
+      write_word(IRQ_STATUS_OFFSET, 32'h4);
+      if (write_address_edge != base + 7 || write_data_edge != base + 7)
+        fail($sformatf("scheduling error: clear of EMPTY taken at edge %0d, not %0d", write_address_edge, base + 7));
+    end else begin
+      read_word(IRQ_STATUS_OFFSET, data);
+      if (read_address_edge != base + 7)
+        fail($sformatf("scheduling error: read of IRQ_STATUS taken at edge %0d, not %0d", read_address_edge, base + 7));
+    end
+    wait_list(start);
+    if (start_done_edge[start] != base + 7 + offset)
+      fail($sformatf("scheduling error: empty word taken at edge %0d, not %0d", start_done_edge[start], base + 7 + offset));
+    if (write)
+      read_word(IRQ_STATUS_OFFSET, data);
+  endtask
+
+  // Reset the core with an empty list held and the next record arriving, and take the held word
+  // at take_offset cycles from the edge that samples rst_n low, unless it is left
+  task automatic core_reset_with_empty_list(input bit taken, input int take_offset);
+    int held;
+    int start;
+    longint reset_edge;
+    longint irq_low_edge;
+    longint first_edge;
+    logic [31:0] data;
+    string what;
+    what = taken ? $sformatf("rst_n with the empty word taken at offset %0d", take_offset)
+                 : string'("rst_n with the empty word left");
+
+    // Hold the list while record 2 arrives
+    write_word(IRQ_ENABLE_OFFSET, 32'h7);
+    hold_empty_list(held);
+    fork
+      send_record(2, RECORD_SAMPLES, 2, 1'b1, start);
+    join_none
+    wait_cycles(400);
+
+    // Pull rst_n low six cycles on, and present a read once the readies are low
+    @(negedge clk);
+    reset_edge = edge_count + 6;
+    if (taken)
+      ready_take_edge = reset_edge + take_offset;
+    fork
+      begin
+        wait_negedge_at(reset_edge - 1);
+        pulse_core_reset(16, 1'b0);
+      end
+      begin
+        wait_negedge_at(reset_edge + 4);
+        read_word(IRQ_STATUS_OFFSET, data);
+      end
+    join
+    wait (!sample_request);
+    ready_mode = READY_HIGH;
+    if (taken && start_done_edge[held] != reset_edge + take_offset)
+      fail($sformatf("scheduling error: empty word taken at edge %0d, not %0d", start_done_edge[held], reset_edge + take_offset));
+    if (!taken && start_done_edge[held] != 0)
+      fail($sformatf("%s: the held word was taken at edge %0d", what, start_done_edge[held]));
+
+    // Expect the read in the first cycle after the reset, with no bit set
+    first_edge = aclk_edge_after(core_reset_high_edge + 2) + 2;
+    if (read_address_edge != first_edge)
+      fail($sformatf("%s: read taken at edge %0d, expected %0d (rst_n high again at edge %0d)", what,
+                     read_address_edge, first_edge, core_reset_high_edge));
+    if (data != 32'h0)
+      fail($sformatf("%s: IRQ_STATUS reads %08h in the first cycle after the reset, expected 0", what, data));
+
+    // Expect irq low from the first aclk edge after reset_edge + 3, and a pulse from a word taken
+    // before the registers reset
+    irq_low_edge = aclk_edge_after(reset_edge + 3);
+    if (irq !== 1'b0 || irq_rise_edge >= irq_low_edge)
+      fail($sformatf("%s: irq rose at edge %0d, after edge %0d", what, irq_rise_edge, irq_low_edge));
+    if (taken && take_offset <= 0) begin
+      if (irq_rise_edge != aclk_edge_after(reset_edge + take_offset + 1) || irq_fall_edge != irq_low_edge)
+        fail($sformatf("%s: irq high from edge %0d to %0d, expected from %0d to %0d", what, irq_rise_edge,
+                       irq_fall_edge, aclk_edge_after(reset_edge + take_offset + 1), irq_low_edge));
+    end else if (irq_rise_edge > reset_edge - 6)
+      fail($sformatf("%s: irq rose at edge %0d for a word that the reset took or lost", what, irq_rise_edge));
+    progress($sformatf("%s: IRQ_STATUS 0 in the first read at edge %0d, irq low from edge %0d", what,
+                       read_address_edge, irq_low_edge));
+
+    // Find every core register at its reset value, and the lost word's event gone
+    expect_word(IRQ_ENABLE_OFFSET, 32'h0, {what, ", IRQ_ENABLE"});
+    expect_word(ID_OFFSET, revision_final ? ID_FINAL_EMPTY_IRQ : ID_BASE_EMPTY_IRQ, {what, ", ID"});
+    check_counters(what);
+    wait_cycles(2000);
+    expect_word(IRQ_STATUS_OFFSET, 32'h0, {what, ", IRQ_STATUS 2000 cycles later"});
+    if (pk_valid)
+      fail($sformatf("%s: pk_valid is high with no record sent since the reset", what));
+
+    // Program the block again
+    write_word(THRESHOLD_OFFSET, case_meta[1]);
+    write_word(CTRL_OFFSET, 32'h1);
+  endtask
+
+  // Reset the AXI side with an empty list held and the next record arriving, and take the held
+  // word before aresetn falls or while it is low
+  task automatic axi_reset_with_empty_list(input bit taken_first);
+    int held;
+    int start;
+    int arriving;
+    longint base;
+    longint reset_edge;
+    logic [31:0] data;
+    string what;
+    what = taken_first ? string'("aresetn after the empty word") : string'("aresetn around the empty word");
+
+    // Hold the list while record 2 arrives
+    write_word(IRQ_ENABLE_OFFSET, 32'h4);
+    hold_empty_list(held);
+    fork
+      send_record(2, RECORD_SAMPLES, 2, 1'b1, start);
+    join_none
+    wait_cycles(400);
+    arriving = start_count - 1;
+
+    // Take the word at base + 3 or base + 13, with aresetn sampled low at base + 9 and high again at base + 25
+    wait_sample_point();
+    base = edge_count;
+    ready_take_edge = taken_first ? base + 3 : base + 13;
+    wait_negedge_at(base + 8);
+    aresetn = 1'b0;
+    wait_negedge_at(base + 24);
+    aresetn = 1'b1;
+
+    // Read at once, to be taken at the first edge that the readies allow
+    read_word(IRQ_STATUS_OFFSET, data);
+    reset_edge = axi_reset_low_edge;
+    if (reset_edge != base + 9 || axi_reset_high_edge != base + 25)
+      fail($sformatf("scheduling error: aresetn sampled low at edge %0d and high at %0d", reset_edge, axi_reset_high_edge));
+    if (start_done_edge[held] != ready_take_edge)
+      fail($sformatf("scheduling error: empty word taken at edge %0d, not %0d", start_done_edge[held], ready_take_edge));
+    if (read_address_edge != axi_reset_high_edge + 4)
+      fail($sformatf("%s: read taken at edge %0d, expected %0d (aresetn high again at edge %0d)", what,
+                     read_address_edge, axi_reset_high_edge + 4, axi_reset_high_edge));
+    if (data != 32'h5)
+      fail($sformatf("%s: IRQ_STATUS reads %08h in the first cycle after the reset, expected LIST and EMPTY", what, data));
+
+    // Expect irq back at the first aclk edge after aresetn rises, and low through the reset
+    if (irq_rise_edge != axi_reset_high_edge + 2)
+      fail($sformatf("%s: irq rose at edge %0d, expected %0d", what, irq_rise_edge, axi_reset_high_edge + 2));
+    if (taken_first && irq_fall_edge != reset_edge + 2)
+      fail($sformatf("%s: irq fell at edge %0d, expected %0d", what, irq_fall_edge, reset_edge + 2));
+    progress($sformatf("%s: word taken at edge %0d, aresetn low from edge %0d to %0d, irq high again at %0d, first read at %0d",
+                       what, start_done_edge[held], reset_edge, axi_reset_high_edge, irq_rise_edge, read_address_edge));
+
+    // Let the arriving record finish, as the core went on
+    ready_mode = READY_HIGH;
+    expect_word(IRQ_ENABLE_OFFSET, 32'h4, {what, ", IRQ_ENABLE"});
+    wait_list(arriving);
+    check_counters(what);
+    expect_word(IRQ_STATUS_OFFSET, 32'h5, {what, ", IRQ_STATUS after the next list"});
+    write_word(IRQ_STATUS_OFFSET, 32'h7);
+  endtask
+
+  // EMPTY interrupt run
+  task automatic run_empty_irq();
+    int start;
+    logic [31:0] data;
+    bit kept;
+
+    // Read the release's ID and write IRQ_ENABLE bit 2 with and without its strobe
+    expect_word(ID_OFFSET, revision_final ? ID_FINAL_EMPTY_IRQ : ID_BASE_EMPTY_IRQ, "ID of release 1.3");
+    write_word(IRQ_ENABLE_OFFSET, 32'h4);
+    expect_word(IRQ_ENABLE_OFFSET, 32'h4, "IRQ_ENABLE with EMPTY alone");
+    write_word(IRQ_ENABLE_OFFSET, 32'hFFFF_FFFF);
+    expect_word(IRQ_ENABLE_OFFSET, 32'h7, "IRQ_ENABLE after writing ones");
+    write_word(IRQ_ENABLE_OFFSET, 32'h0, 4'b1110);
+    expect_word(IRQ_ENABLE_OFFSET, 32'h7, "IRQ_ENABLE after a write without the strobe of byte 0");
+    write_word(IRQ_ENABLE_OFFSET, 32'h3);
+    expect_word(IRQ_ENABLE_OFFSET, 32'h3, "IRQ_ENABLE with EMPTY cleared");
+    write_word(IRQ_ENABLE_OFFSET, 32'h0);
+    write_word(IRQ_STATUS_OFFSET, 32'hFFFF_FFFF);
+    expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS after writing ones with no event");
+    progress($sformatf("ID reads %08h, IRQ_ENABLE bit 2 written and read back",
+                       revision_final ? ID_FINAL_EMPTY_IRQ : ID_BASE_EMPTY_IRQ));
+
+    // Send the case in its own order, empty lists on either side of a pair
+    ready_mode = READY_UNEVEN;
+    prepare_case("empty_lists");
+    send_case(DROP_BY_CUT);
+    check_counters("after case empty_lists");
+    check_irq_status("after case empty_lists");
+    write_word(IRQ_STATUS_OFFSET, 32'h7);
+    expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS after clearing every bit");
+    ready_mode = READY_HIGH;
+
+    // Take an empty list with every interrupt disabled
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, start);
+    wait_list(start);
+    expect_word(IRQ_STATUS_OFFSET, 32'h5, "IRQ_STATUS after an empty list");
+    expect_irq(1'b0, "irq with every interrupt disabled");
+
+    // Enable EMPTY alone, and see irq follow each write from its response
+    write_word(IRQ_ENABLE_OFFSET, 32'h4);
+    if (irq !== 1'b1 || irq_rise_edge != write_response_edge - 2)
+      fail($sformatf("irq rose at edge %0d, expected %0d where the enable's response rose", irq_rise_edge,
+                     write_response_edge - 2));
+    write_word(IRQ_STATUS_OFFSET, 32'h1);
+    expect_word(IRQ_STATUS_OFFSET, 32'h4, "IRQ_STATUS after clearing LIST");
+    expect_irq(1'b1, "irq with EMPTY set and enabled");
+    write_word(IRQ_ENABLE_OFFSET, 32'h3);
+    if (irq !== 1'b0 || irq_fall_edge != write_response_edge - 2)
+      fail($sformatf("irq fell at edge %0d, expected %0d where the enable's response rose", irq_fall_edge,
+                     write_response_edge - 2));
+    write_word(IRQ_ENABLE_OFFSET, 32'h4);
+    write_word(IRQ_STATUS_OFFSET, 32'h0);
+    expect_word(IRQ_STATUS_OFFSET, 32'h4, "IRQ_STATUS after writing 0");
+    expect_irq(1'b1, "irq after writing 0 to IRQ_STATUS");
+    write_word(IRQ_STATUS_OFFSET, 32'h3);
+    expect_word(IRQ_STATUS_OFFSET, 32'h4, "IRQ_STATUS after clearing LIST and DROP");
+    write_word(IRQ_STATUS_OFFSET, 32'h4);
+    if (irq !== 1'b0 || irq_fall_edge != write_response_edge - 2)
+      fail($sformatf("irq fell at edge %0d, expected %0d where the clear's response rose", irq_fall_edge,
+                     write_response_edge - 2));
+    expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS after clearing EMPTY");
+    progress("EMPTY set by an empty list, cleared by a write of 1, kept by a write of 0, irq follows IRQ_ENABLE bit 2");
+
+    // Take a list with peaks, which sets LIST alone
+    send_record(2, RECORD_SAMPLES, 2, 1'b1, start);
+    wait_list(start);
+    expect_word(IRQ_STATUS_OFFSET, 32'h1, "IRQ_STATUS after a list with peaks");
+    expect_irq(1'b0, "irq with EMPTY enabled after a list with peaks");
+    write_word(IRQ_STATUS_OFFSET, 32'h1);
+
+    // Raise irq from the event at the first aclk edge after it sets EMPTY
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, start);
+    wait_list(start);
+    wait_cycles(4);
+    if (irq_rise_edge != aclk_edge_after(start_done_edge[start] + 1))
+      fail($sformatf("irq rose at edge %0d for an empty word taken at edge %0d, expected %0d", irq_rise_edge,
+                     start_done_edge[start], aclk_edge_after(start_done_edge[start] + 1)));
+    progress($sformatf("empty word taken at edge %0d, irq high from edge %0d", start_done_edge[start], irq_rise_edge));
+    write_word(IRQ_STATUS_OFFSET, 32'h7);
+    write_word(IRQ_ENABLE_OFFSET, 32'h0);
+
+    // Sweep the empty word's take across a clear of EMPTY, which leaves LIST set
+    for (int offset = -3; offset <= 2; offset++) begin
+      take_empty_near_access(1'b1, offset, data);
+      kept = offset >= 0;
+      if (data != (kept ? 32'h5 : 32'h1))
+        fail($sformatf("IRQ_STATUS reads %08h with the empty word taken %0d cycles from the clear's handshake, expected %08h",
+                       data, offset, kept ? 32'h5 : 32'h1));
+      progress($sformatf("empty word taken %0d cycles from the clear's handshake: EMPTY %s", offset,
+                         data[2] ? string'("stays set") : string'("cleared")));
+    end
+
+    // Sweep the empty word's take across a read of IRQ_STATUS
+    for (int offset = -2; offset <= 1; offset++) begin
+      take_empty_near_access(1'b0, offset, data);
+      kept = offset < 0;
+      if (data != (kept ? 32'h5 : 32'h0))
+        fail($sformatf("IRQ_STATUS reads %08h with the empty word taken %0d cycles from the read's handshake, expected %08h",
+                       data, offset, kept ? 32'h5 : 32'h0));
+      expect_word(IRQ_STATUS_OFFSET, 32'h5, "IRQ_STATUS after the read sweep's word");
+      progress($sformatf("empty word taken %0d cycles from the read's handshake: read returns %08h", offset, data));
+    end
+    write_word(IRQ_STATUS_OFFSET, 32'h7);
+
+    // Reset each domain alone with an empty list in flight
+    axi_reset_with_empty_list(1'b1);
+    axi_reset_with_empty_list(1'b0);
+    core_reset_with_empty_list(1'b1, -1);
+    core_reset_with_empty_list(1'b1, 0);
+    core_reset_with_empty_list(1'b1, 3);
+    core_reset_with_empty_list(1'b0, 0);
+
+    // Take one more empty list after the resets
+    write_word(IRQ_ENABLE_OFFSET, 32'h4);
+    send_record(0, RECORD_SAMPLES, 2, 1'b1, start);
+    wait_list(start);
+    expect_word(IRQ_STATUS_OFFSET, 32'h5, "IRQ_STATUS after an empty list following the resets");
+    expect_irq(1'b1, "irq after an empty list following the resets");
+    check_counters("after the resets");
+  endtask
+
+  // Drive record starts back to back, one every second cycle
+  task automatic send_starts(input int count);
+    for (int index = 0; index < count; index++) begin
+      @(negedge clk);
+      smp_valid = 1'b1;
+      smp_first = 1'b1;
+      smp_down = index[0];
+      smp_i = 12'(index * 53);
+      smp_q = 12'(index * 29);
+      @(negedge clk);
+      drive_no_sample();
+    end
+    smp_valid = 1'b0;
+    smp_first = 1'b0;
+  endtask
+
+  // Write a table entry with its address or its data held across a core reset
+  task automatic held_write_across_reset(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
+                                         input bit address_first, input logic [31:0] expected);
+    logic [1:0] response;
+    bit answered;
+    fork
+      axi_write(address, value, strobe, response, answered, address_first ? 4 : -4);
+      begin
+        @(negedge clk);
+        while ((address_first ? write_address_edge : write_data_edge) == 0)
+          @(negedge clk);
+        if (write_address_edge != 0 && write_data_edge != 0)
+          fail($sformatf("scheduling error: both handshakes of the write to %04h came before the reset", address));
+        pulse_core_reset(16, 1'b0);
+      end
+    join
+    if (!answered || response != OKAY)
+      fail($sformatf("write to %04h with its %s held across rst_n answered %0d, expected OKAY", address,
+                     address_first ? string'("address") : string'("data"), response));
+    if (write_address_edge <= core_reset_high_edge && write_data_edge <= core_reset_high_edge)
+      fail($sformatf("scheduling error: the write to %04h completed its handshakes in the reset", address));
+    expect_word(address, expected, $sformatf("table entry written with its %s held across rst_n",
+                                             address_first ? string'("address") : string'("data")));
+    progress($sformatf("write to %04h with strobes %04b and its %s held across rst_n (address at edge %0d, data at %0d, reset %0d to %0d) carried out",
+                       address, strobe, address_first ? string'("address") : string'("data"), write_address_edge,
+                       write_data_edge, core_reset_low_edge, core_reset_high_edge));
+  endtask
+
+  // Counters run
+  task automatic run_counters();
+    int stray_steps [0:2];
+    int start_steps [0:2];
+    bit receiving;
+    logic [15:0] entries [0:2];
+    logic [31:0] expected;
+    logic [31:0] pattern;
+    logic [3:0] strobe;
+    stray_steps = '{1100, 40000, 65636};
+    start_steps = '{300, 40000, 65586};
+
+    // Count stray samples past bit 10, past bit 15 and through the wrap
+    foreach (stray_steps[step]) begin
+      send_strays(stray_steps[step] - expected_stray, 2);
+      expected_stray = stray_steps[step];
+      check_counters($sformatf("after %0d stray samples", expected_stray));
+    end
+
+    // Drop starts while disabled, each start ending the discard of the one before
+    foreach (start_steps[step]) begin
+      send_starts(start_steps[step] - expected_dropped);
+      expected_dropped = start_steps[step];
+      check_counters($sformatf("after %0d starts dropped", expected_dropped));
+    end
+
+    // Abandon accepted records, each by the next start and the last by clearing ENABLE
+    write_word(CTRL_OFFSET, 32'h1);
+    receiving = 1'b0;
+    foreach (start_steps[step]) begin
+      send_starts(start_steps[step] - expected_short - (receiving ? 1 : 0));
+      expected_short = start_steps[step] - 1;
+      receiving = 1'b1;
+      check_counters($sformatf("after %0d records cut by the next start", expected_short));
+    end
+    write_word(CTRL_OFFSET, 32'h0);
+    expected_short++;
+    wait_idle("after the abandoned records");
+    check_counters("after the last record abandoned by clearing ENABLE");
+    check_irq_status("after the counter sweeps");
+
+    // Write single bytes of one entry in each table
+    entries = '{PHASOR_BASE + 16'(4 * 21), CORRECTION_BASE + 16'(4 * 1100), TWIDDLE_BASE + 16'(4 * 77)};
+    foreach (entries[table_index]) begin
+      expected = 32'h1122_3344;
+      write_word(entries[table_index], expected);
+      pattern = 32'hC35A_A5E7;
+      for (int byte_index = 0; byte_index < 4; byte_index++) begin
+        strobe = 4'(1 << byte_index);
+        write_word(entries[table_index], pattern, strobe);
+        expected[8 * byte_index +: 8] = pattern[8 * byte_index +: 8];
+        expect_word(entries[table_index], expected, $sformatf("table entry after a write with strobes %04b", strobe));
+        pattern = {pattern[23:0], pattern[31:24]} ^ 32'h0F0F_0F0F;
+      end
+      progress($sformatf("table entry %04h written one byte at a time reads %08h", entries[table_index], expected));
+    end
+
+    // Hold a table write's address, then its data, across rst_n
+    write_word(PHASOR_BASE + 16'(4 * 30), 32'h0000_0000);
+    held_write_across_reset(PHASOR_BASE + 16'(4 * 30), 32'hFFFF_FFFF, 4'b0010, 1'b1, 32'h0000_FF00);
+    write_word(CORRECTION_BASE + 16'(4 * 31), 32'hFFFF_FFFF);
+    held_write_across_reset(CORRECTION_BASE + 16'(4 * 31), 32'h0000_0000, 4'b1000, 1'b0, 32'h00FF_FFFF);
+    check_counters("after the core resets");
+  endtask
+
   // Pairing run
   task automatic run_pairing();
     ready_mode = READY_UNEVEN;
@@ -2338,6 +2789,14 @@
       end
       "reload": run_reload();
       "pairing": run_pairing();
+      "empty_irq": begin
+        watchdog_edges = 600000;
+        run_empty_irq();
+      end
+      "counters": begin
+        watchdog_edges = 600000;
+        run_counters();
+      end
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -332,11 +332,11 @@
     logic [1:0] response;
     bit answered;
 
-    // Read the identifier
+    // Read the identifier, which has bit 2 set for the EMPTY interrupt of release 1.3
     axi_read(ID_OFFSET, data, response, answered);
     if (!answered || response !== OKAY)
       access_failure($sformatf("ID read answered %b", response));
-    else if (data !== ID_BASE && data !== ID_FINAL)
+    else if (data !== (ID_BASE | 32'h0000_0004) && data !== (ID_FINAL | 32'h0000_0004))
       access_failure($sformatf("ID reads %08h", data));
     else
       progress($sformatf("ID reads %08h, OKAY", data));
