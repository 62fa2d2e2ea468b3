// KATAHDIN-BSP top-level testbench

module bsp_tb;

  // Register offsets
  localparam logic [15:0] ID_OFFSET = 16'h0000;
  localparam logic [15:0] CTRL_OFFSET = 16'h0004;
  localparam logic [15:0] STATUS_OFFSET = 16'h0008;
  localparam logic [15:0] THRESHOLD_OFFSET = 16'h000C;
  localparam logic [15:0] IRQ_STATUS_OFFSET = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE_OFFSET = 16'h0014;
  localparam logic [15:0] RECORDS_OFFSET = 16'h0018;
  localparam logic [15:0] DROPPED_OFFSET = 16'h001C;
  localparam logic [15:0] SHORT_OFFSET = 16'h0020;
  localparam logic [15:0] STRAY_OFFSET = 16'h0024;

  // Table windows
  localparam logic [15:0] PHASOR_BASE = 16'h1000;
  localparam logic [15:0] CORRECTION_BASE = 16'h2000;
  localparam logic [15:0] TWIDDLE_BASE = 16'h4000;

  // Register values
  localparam logic [31:0] ID_BASE = 32'h4B420001;
  localparam logic [31:0] ID_FINAL = 32'h4B420002;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0040;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;

  // Responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Sizes and budgets
  localparam int RECORD_SAMPLES = 1024;
  localparam int RECORD_TIME = 9216;
  localparam int LATENCY_MARGIN = 768;
  localparam int MAX_RECORDS = 8;
  localparam int MAX_WORDS = 64;
  localparam int MAX_STARTS = 256;
  localparam int AXI_TIMEOUT = 4000;
  localparam int LIST_TIMEOUT = 60000;

  // Ready patterns of the peak stream
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_UNEVEN = 2;
  localparam int READY_HOLD_LAST = 3;

  // Ways a scenario drops a record of a case
  localparam int DROP_BY_CUT = 0;
  localparam int DROP_BY_DISABLE = 1;

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // Sample stream
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic smp_down = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;

  // Peak stream
  logic pk_valid;
  logic pk_ready = 1'b0;
  logic pk_last;
  logic [63:0] pk_data;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  // Scan
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  katahdin_bsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_down(smp_down),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_last(pk_last),
    .pk_data(pk_data),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  real period_ns = 8.695;
  int mismatch_limit = 1;
  longint watchdog_edges = 400000;
  bit revision_final = 1'b0;

  // Time in clk rising edges
  longint edge_count = 0;

  // Case files
  string case_name = "";
  logic [31:0] case_meta [0:7];
  logic [31:0] case_phasor [0:1023];
  logic [31:0] case_phasor2 [0:1023];
  logic [31:0] case_correction [0:1535];
  logic [31:0] case_twiddle [0:255];
  logic [31:0] case_records [0:MAX_RECORDS * RECORD_SAMPLES - 1];
  logic [67:0] case_expected_base [0:MAX_WORDS - 1];
  logic [67:0] case_expected_final [0:MAX_WORDS - 1];
  logic [31:0] case_record_of_word [0:MAX_WORDS - 1];
  int case_record_count = 0;
  int case_word_count = 0;
  int case_first_word [0:MAX_RECORDS - 1];
  int case_list_length [0:MAX_RECORDS - 1];
  bit case_record_down [0:MAX_RECORDS - 1];
  bit case_record_empty [0:MAX_RECORDS - 1];

  // Table contents held by the block
  logic [31:0] phasor_shadow [0:1023];
  logic [31:0] correction_shadow [0:1535];
  logic [31:0] twiddle_shadow [0:255];
  bit phasor_known [0:1023];
  bit correction_known [0:1535];
  bit twiddle_known [0:255];

  // Record starts since the core's reset
  int start_count = 0;
  int start_record [0:MAX_STARTS - 1];
  int start_sequence [0:MAX_STARTS - 1];
  bit start_down [0:MAX_STARTS - 1];
  bit start_listed [0:MAX_STARTS - 1];
  longint start_last_edge [0:MAX_STARTS - 1];
  longint start_done_edge [0:MAX_STARTS - 1];
  int start_previous [0:MAX_STARTS - 1];
  int next_sequence = 0;
  int starts_since_reset = 0;
  int previous_start = -1;
  bit case_order_kept = 1'b1;

  // Expected peak words in order
  logic [64:0] expected_words [$];
  logic [64:0] expected_masks [$];
  int expected_starts [$];
  int expected_indexes [$];
  int in_flight = 0;
  int lists_done = 0;
  int words_checked = 0;
  int mismatches = 0;
  int unchecked_pair_words = 0;

  // Peak stream monitor
  int ready_mode = READY_HIGH;
  logic [15:0] ready_pattern = 16'hACE1;
  longint ready_take_edge = 0;
  bit word_held = 1'b0;
  longint word_held_edge = 0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  // Counters expected in the block
  int expected_dropped = 0;
  int expected_short = 0;
  int expected_stray = 0;

  // Core reset window
  longint core_reset_low_edge = 0;
  longint core_reset_high_edge = 0;
  longint flush_edge = 0;
  bit sample_abort = 1'b0;

  // AXI reset as sampled on aclk
  bit axi_reset_sampled = 1'b1;
  int axi_reset_edges = 0;
  int axi_previous_reset_edges = 0;
  longint axi_reset_low_edge = 0;
  longint axi_reset_high_edge = 0;

  // AXI handshakes of the latest accesses
  longint write_address_edge = 0;
  longint write_data_edge = 0;
  longint write_response_edge = 0;
  longint read_address_edge = 0;
  longint read_response_edge = 0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;

  // Output checks start once the reset has acted
  bit monitors_on = 1'b0;

  // Interrupt service during the workload
  bit host_running = 1'b0;
  bit host_busy = 1'b0;
  int host_interrupts = 0;

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;

      // Divide by two with aligned rising edges
      if (clk)
        aclk = ~aclk;
    end
  end

  // Count clk edges
  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Sample the AXI reset
  always @(posedge aclk) begin
    axi_reset_sampled <= !aresetn;
    axi_previous_reset_edges <= axi_reset_edges;
    if (!aresetn)
      axi_reset_edges <= axi_reset_edges + 1;
    else
      axi_reset_edges <= 0;

    // Note the edges that start and end the AXI reset
    if (!aresetn && axi_reset_edges == 0)
      axi_reset_low_edge <= edge_count + 1;
    if (aresetn && axi_reset_edges != 0)
      axi_reset_high_edge <= edge_count + 1;
  end

  // Stop a failed run
  bit failed = 1'b0;
  string failure = "";

  function automatic void fail(input string reason);
    if (!failed)
      failure = reason;
    failed = 1'b1;
  endfunction

  // Report the first failure
  initial begin
    wait (failed);
    $display("BENCH FAIL %s: %s", test_name, failure);
    $error("%s", failure);
    $finish;
  end

  // Note one progress step
  function automatic void progress(input string text);
    $display("[%0d] %s: %s", edge_count, test_name, text);
  endfunction

  // Time helpers
  task automatic wait_drive_point();
    do
      @(negedge clk);
    while (!aclk);
  endtask

  task automatic wait_sample_point();
    do
      @(negedge clk);
    while (aclk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic wait_negedge_at(input longint target_edge);
    if (edge_count > target_edge)
      fail($sformatf("scheduling error: edge %0d has passed", target_edge));
    while (edge_count < target_edge)
      @(negedge clk);
  endtask

  // Watchdog
  always @(negedge clk)
    if (edge_count > watchdog_edges)
      fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_edges));

  // Check the AXI outputs around an AXI reset
  always @(negedge clk) begin
    if (!aclk && (axi_reset_edges >= 2 || (axi_reset_edges == 0 && axi_previous_reset_edges >= 1))) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq
          || s_axi_bresp != 2'b00 || s_axi_rresp != 2'b00 || s_axi_rdata != 32'h0)
        fail("an AXI output is high while aresetn holds the AXI side idle");
    end

    // Readies fall at the edge that samples aresetn low, one edge ahead of the other outputs
    if (!aclk && (axi_reset_edges >= 1 || axi_previous_reset_edges >= 1)
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("an AXI ready is high at aclk edge %0d while the AXI side is in reset (aresetn sampled low at edge %0d)",
                     edge_count + 1, axi_reset_low_edge));
  end

  // Check the readies around a core reset
  always @(negedge clk) begin
    longint first_aclk_edge;
    longint next_edge;
    if (!aclk && core_reset_low_edge != 0) begin
      next_edge = edge_count + 1;
      first_aclk_edge = core_reset_low_edge[0] ? core_reset_low_edge + 2 : core_reset_low_edge + 1;
      if (next_edge >= first_aclk_edge + 2 && (core_reset_high_edge == 0 || next_edge <= core_reset_high_edge + 2)
          && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("an AXI ready is high at edge %0d while the core is in reset (rst_n low at edge %0d)",
                       next_edge, core_reset_low_edge));
    end
  end

  // Check that responses answer an access
  always @(negedge clk) begin
    if (monitors_on && aclk && s_axi_bvalid && !write_outstanding)
      fail("s_axi_bvalid is high with no write waiting for a response");
    if (monitors_on && aclk && s_axi_rvalid && !read_outstanding)
      fail("s_axi_rvalid is high with no read waiting for a response");
  end

  // Compare one peak word
  function automatic void take_word(input logic last, input logic [63:0] data, input longint taken_edge);
    logic [64:0] expected;
    logic [64:0] mask;
    logic [64:0] got;
    int start;
    int index;
    got = {last, data};
    if (expected_words.size() == 0) begin
      mismatches++;
      $display("MISMATCH %s: unexpected peak word %017h at edge %0d", test_name, got, taken_edge);
      if (mismatches >= mismatch_limit)
        fail("a peak word came with no list expected");
      return;
    end
    expected = expected_words.pop_front();
    mask = expected_masks.pop_front();
    start = expected_starts.pop_front();
    index = expected_indexes.pop_front();
    words_checked++;
    if (((got ^ expected) & mask) != '0) begin
      mismatches++;
      $display("MISMATCH %s: case %s record %0d seq %0d word %0d at edge %0d: expected %017h, got %017h (differing bits %017h)",
               test_name, case_name, start_record[start], start_sequence[start], index, taken_edge,
               expected, got, (got ^ expected) & mask);
      $display("MISMATCH %s: expected range %04h mag %04h exp %0d down %0d rank %0d empty %0d seq %0d pair %04h last %0d",
               test_name, expected[15:0], expected[31:16], expected[37:32], expected[38], expected[41:39],
               expected[42], expected[47:43], expected[63:48], expected[64]);
      $display("MISMATCH %s: got      range %04h mag %04h exp %0d down %0d rank %0d empty %0d seq %0d pair %04h last %0d",
               test_name, got[15:0], got[31:16], got[37:32], got[38], got[41:39], got[42], got[47:43], got[63:48], got[64]);
      if (mismatches >= mismatch_limit)
        fail($sformatf("peak word %0d of record %0d (seq %0d) differs from the reference model",
                       index, start_record[start], start_sequence[start]));
    end

    // Close the list
    if (expected[64]) begin
      start_done_edge[start] = taken_edge;
      lists_done++;
      in_flight--;
      $display("[%0d] %s: list of record %0d (seq %0d) taken, %0d words checked so far", taken_edge, test_name,
               start_record[start], start_sequence[start], words_checked);
    end
  endfunction

  // Drive pk_ready and watch the peak stream
  always @(negedge clk) begin
    ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
    case (ready_mode)
      READY_HIGH: pk_ready = 1'b1;
      READY_LOW: pk_ready = 1'b0;
      READY_HOLD_LAST: pk_ready = !(pk_valid && pk_last) || edge_count + 1 == ready_take_edge;
      default: pk_ready = ready_pattern[0] ^ ready_pattern[7];
    endcase

    // Drop lists abandoned by a core reset
    if (flush_edge != 0 && edge_count >= flush_edge) begin
      expected_words.delete();
      expected_masks.delete();
      expected_starts.delete();
      expected_indexes.delete();
      in_flight = 0;
      flush_edge = 0;
    end

    // Hold a word until it is taken
    if (monitors_on && word_held && core_reset_low_edge <= word_held_edge) begin
      if (!pk_valid)
        fail("pk_valid fell before its word was taken");
      else if (pk_data != held_data || pk_last != held_last)
        fail("pk_data or pk_last changed while pk_valid waited for pk_ready");
    end

    // Keep pk_valid low through a core reset
    if (core_reset_low_edge != 0 && edge_count >= core_reset_low_edge + 3
        && (core_reset_high_edge == 0 || edge_count < core_reset_high_edge + 3) && pk_valid)
      fail($sformatf("pk_valid is high at edge %0d, after rst_n was sampled low at edge %0d", edge_count, core_reset_low_edge));

    // Take a word
    if (monitors_on && pk_valid && pk_ready)
      take_word(pk_last, pk_data, edge_count + 1);
    word_held = pk_valid && !pk_ready;
    word_held_edge = edge_count;
    held_data = pk_data;
    held_last = pk_last;
  end

  // AXI requests from the scenario
  bit write_request = 1'b0;
  logic [15:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0] write_request_strobe = '0;
  int write_request_lead = 0;
  int write_request_stall = 0;
  logic [1:0] write_result = 2'b00;
  bit write_answered = 1'b0;
  bit read_request = 1'b0;
  logic [15:0] read_request_address = '0;
  int read_request_stall = 0;
  logic [31:0] read_result_data = '0;
  logic [1:0] read_result = 2'b00;
  bit read_answered = 1'b0;

  // Serve one AXI write
  task automatic serve_write();
    bit address_taken;
    bit data_taken;
    bit held;
    int waited;
    int stalled;
    address_taken = 1'b0;
    data_taken = 1'b0;
    write_answered = 1'b0;
    write_result = 2'b00;
    waited = 0;
    write_address_edge = 0;
    write_data_edge = 0;
    write_response_edge = 0;

    // Wait out the master's own reset
    wait_drive_point();
    while (axi_reset_sampled)
      wait_drive_point();

    // Present address and data, one ahead of the other if asked
    write_outstanding = 1'b1;
    while (!(address_taken && data_taken)) begin
      if (!address_taken && !s_axi_awvalid && waited >= -write_request_lead) begin
        s_axi_awaddr = write_request_address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_taken && !s_axi_wvalid && waited >= write_request_lead) begin
        s_axi_wdata = write_request_data;
        s_axi_wstrb = write_request_strobe;
        s_axi_wvalid = 1'b1;
      end

      // Await both handshakes
      wait_sample_point();
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken = 1'b1;
        write_address_edge = edge_count + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken = 1'b1;
        write_data_edge = edge_count + 1;
      end
      wait_drive_point();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;

      // Abandon the access in the master's own reset
      if (axi_reset_sampled) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_outstanding = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("write to %04h was not accepted", write_request_address));
    end

    // Await the response, holding bready low for a while if asked
    s_axi_bready = write_request_stall == 0;
    held = 1'b0;
    stalled = 0;
    forever begin
      wait_sample_point();
      if (axi_reset_sampled)
        break;

      // Keep a response that waits for bready
      if (held && (!s_axi_bvalid || s_axi_bresp != write_result))
        fail("s_axi_bvalid fell or s_axi_bresp changed before s_axi_bready rose");
      held = s_axi_bvalid;
      write_result = s_axi_bresp;
      if (s_axi_bvalid && s_axi_bready) begin
        write_answered = 1'b1;
        write_response_edge = edge_count + 1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("write to %04h got no response", write_request_address));

      // Raise bready after the stall
      if (!s_axi_bready) begin
        wait_drive_point();
        stalled++;
        if (stalled >= write_request_stall)
          s_axi_bready = 1'b1;
      end
    end
    s_axi_bready = 1'b1;
    write_outstanding = 1'b0;
  endtask

  // Serve one AXI read
  task automatic serve_read();
    bit address_taken;
    bit held;
    int waited;
    int stalled;
    address_taken = 1'b0;
    read_answered = 1'b0;
    read_result = 2'b00;
    read_result_data = '0;
    waited = 0;
    read_address_edge = 0;
    read_response_edge = 0;

    // Wait out the master's own reset
    wait_drive_point();
    while (axi_reset_sampled)
      wait_drive_point();

    // Present the address
    s_axi_araddr = read_request_address;
    s_axi_arvalid = 1'b1;
    read_outstanding = 1'b1;

    // Await the handshake
    while (!address_taken) begin
      wait_sample_point();
      if (s_axi_arready) begin
        address_taken = 1'b1;
        read_address_edge = edge_count + 1;
      end
      wait_drive_point();
      if (address_taken || axi_reset_sampled)
        s_axi_arvalid = 1'b0;
      if (axi_reset_sampled) begin
        read_outstanding = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("read of %04h was not accepted", read_request_address));
    end

    // Await the data, holding rready low for a while if asked
    s_axi_rready = read_request_stall == 0;
    held = 1'b0;
    stalled = 0;
    forever begin
      wait_sample_point();
      if (axi_reset_sampled)
        break;

      // Keep data that waits for rready
      if (held && (!s_axi_rvalid || s_axi_rresp != read_result || s_axi_rdata != read_result_data))
        fail("s_axi_rvalid fell or s_axi_rdata changed before s_axi_rready rose");
      held = s_axi_rvalid;
      read_result = s_axi_rresp;
      read_result_data = s_axi_rdata;
      if (s_axi_rvalid && s_axi_rready) begin
        read_answered = 1'b1;
        read_response_edge = edge_count + 1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("read of %04h got no data", read_request_address));

      // Raise rready after the stall
      if (!s_axi_rready) begin
        wait_drive_point();
        stalled++;
        if (stalled >= read_request_stall)
          s_axi_rready = 1'b1;
      end
    end
    s_axi_rready = 1'b1;
    read_outstanding = 1'b0;
  endtask

  // Serve each AXI channel from one process. Keep the protocol code here rather than in the
  // called tasks, because Verilator copies a task into every caller and the build then takes minutes.
  initial begin
    forever begin
      wait (write_request);
      serve_write();
      write_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      serve_read();
      read_request = 1'b0;
    end
  end

  // Hand an AXI write to its server
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered, input int lead = 0, input int stall = 0);
    write_request_lead = lead;
    write_request_stall = stall;
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_result;
    answered = write_answered;
  endtask

  // Hand an AXI read to its server
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered, input int stall = 0);
    read_request_address = address;
    read_request_stall = stall;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result_data;
    response = read_result;
    answered = read_answered;
  endtask

  // Register and table access that must succeed
  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int lead = 0);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, strobe, response, answered, lead);
    if (!answered || response != OKAY)
      fail($sformatf("write of %08h to %04h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (!answered || response != OKAY)
      fail($sformatf("read of %04h answered %0d, expected OKAY", address, response));
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_response(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input logic [1:0] expected, input string what);
    logic [1:0] response;
    logic [31:0] read_data;
    bit answered;
    if (write) begin
      axi_write(address, data, 4'hF, response, answered);
      read_data = '0;
    end else begin
      axi_read(address, read_data, response, answered);
    end
    if (!answered || response != expected)
      fail($sformatf("%s: %s of %04h answered %0d, expected %0d", what, write ? string'("write") : string'("read"), address, response, expected));
    if (!write && response != OKAY && read_data != '0)
      fail($sformatf("%s: read of %04h with an error response returned %08h, expected 0", what, address, read_data));
  endtask

  // Check the counters against the bench's own count
  task automatic check_counters(input string what);
    expect_word(RECORDS_OFFSET, lists_done & 32'hFFFF, {what, ", RECORDS"});
    expect_word(DROPPED_OFFSET, expected_dropped & 32'hFFFF, {what, ", DROPPED"});
    expect_word(SHORT_OFFSET, expected_short & 32'hFFFF, {what, ", SHORT"});
    expect_word(STRAY_OFFSET, expected_stray & 32'hFFFF, {what, ", STRAY"});
    progress($sformatf("%s: RECORDS %0d, DROPPED %0d, SHORT %0d, STRAY %0d as expected", what, lists_done,
                       expected_dropped, expected_short, expected_stray));
  endtask

  // Wait until the block is idle
  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_word(STATUS_OFFSET, status);
    while (!status[0]) begin
      wait_cycles(200);
      read_word(STATUS_OFFSET, status);
      polls++;
      if (polls > 400)
        fail($sformatf("%s: the block did not become idle (STATUS %08h)", what, status));
    end
  endtask

  // Check the irq pin
  task automatic expect_irq(input logic level, input string what);
    repeat (4)
      wait_sample_point();
    if (irq !== level)
      fail($sformatf("%s: irq is %0b, expected %0b", what, irq, level));
  endtask

  // Case requests from the scenario
  bit case_request = 1'b0;
  string case_request_name = "";

  // Read one case folder
  task automatic read_case(input string name);
    string folder;
    string files [0:7];
    int handle;
    logic [31:0] first_sample;
    int record;
    int previous_record;
    folder = {"tests/cases/", name, "/"};
    files = '{"meta.hex", "phasor.hex", "correction.hex", "twiddle.hex", "records.hex", "expected_base.hex",
              "expected_final.hex", "record_of_word.hex"};

    // Refuse a missing file
    foreach (files[index]) begin
      handle = $fopen({folder, files[index]}, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s%s", folder, files[index]));
        return;
      end
      $fclose(handle);
    end

    // Read the files over marked contents
    foreach (case_meta[index])
      case_meta[index] = '1;
    foreach (case_records[index])
      case_records[index] = '1;
    foreach (case_expected_base[index])
      case_expected_base[index] = '1;
    foreach (case_expected_final[index])
      case_expected_final[index] = '1;
    foreach (case_record_of_word[index])
      case_record_of_word[index] = '1;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "phasor.hex"}, case_phasor);
    $readmemh({folder, "correction.hex"}, case_correction);
    $readmemh({folder, "twiddle.hex"}, case_twiddle);
    $readmemh({folder, "records.hex"}, case_records);
    $readmemh({folder, "expected_base.hex"}, case_expected_base);
    $readmemh({folder, "expected_final.hex"}, case_expected_final);
    $readmemh({folder, "record_of_word.hex"}, case_record_of_word);
    case_name = name;
    case_record_count = case_meta[0];
    case_word_count = case_meta[3];
    if (case_record_count < 1 || case_record_count > MAX_RECORDS || case_word_count < 1 || case_word_count > MAX_WORDS
        || case_meta[4] != case_meta[3] || case_meta[7] == '1) begin
      fail($sformatf("case %s: meta.hex is malformed", name));
      return;
    end

    // Read the second phasor table
    if (case_meta[5][0]) begin
      handle = $fopen({folder, "phasor2.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %sphasor2.hex", folder));
        return;
      end
      $fclose(handle);
      $readmemh({folder, "phasor2.hex"}, case_phasor2);
    end

    // Check the samples and find each record's direction
    for (int index = 0; index < case_record_count * RECORD_SAMPLES; index++) begin
      first_sample = case_records[index - index % RECORD_SAMPLES];
      if (case_records[index][31:30] != 2'b00 || case_records[index][28:24] != 5'b0
          || case_records[index][29] != first_sample[29])
        fail($sformatf("case %s: records.hex line %0d is malformed", name, index + 1));
    end
    for (int index = 0; index < MAX_RECORDS; index++) begin
      case_record_down[index] = case_records[index * RECORD_SAMPLES][29];
      case_first_word[index] = 0;
      case_list_length[index] = 0;
      case_record_empty[index] = 1'b0;
    end

    // Group the expected words by record
    previous_record = -1;
    for (int index = 0; index < case_word_count; index++) begin
      record = case_record_of_word[index];
      if (case_expected_base[index][67:65] != 3'b0 || case_expected_final[index][67:65] != 3'b0
          || record < 0 || record >= case_record_count || record < previous_record || !case_meta[2][record])
        fail($sformatf("case %s: expected word %0d is malformed", name, index));
      if (record != previous_record)
        case_first_word[record] = index;
      case_list_length[record]++;
      if (case_expected_base[index][42])
        case_record_empty[record] = 1'b1;
      previous_record = record;
    end
    for (int index = 0; index < case_record_count; index++) begin
      if (case_meta[2][index] && (case_list_length[index] == 0 || case_list_length[index] > 8
          || !case_expected_base[case_first_word[index] + case_list_length[index] - 1][64]))
        fail($sformatf("case %s: the list of record %0d is malformed", name, index));
    end
    progress($sformatf("case %s: %0d records, %0d expected words, THRESHOLD %03h, accept mask %02h", name,
                       case_record_count, case_word_count, case_meta[1], case_meta[2]));
  endtask

  // Serve case requests
  initial begin
    forever begin
      wait (case_request);
      read_case(case_request_name);
      case_request = 1'b0;
    end
  end

  // Read a case through its server
  task automatic load_case(input string name);
    case_request_name = name;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  // Load the case's tables, writing only entries that differ
  task automatic load_tables(input bit second_phasor);
    logic [31:0] value;
    int written;
    written = 0;
    for (int index = 0; index < 1024; index++) begin
      value = second_phasor ? case_phasor2[index] : case_phasor[index];
      if (!phasor_known[index] || phasor_shadow[index] != value) begin
        write_word(PHASOR_BASE + 16'(4 * index), value);
        phasor_shadow[index] = value;
        phasor_known[index] = 1'b1;
        written++;
      end
    end
    for (int index = 0; index < 1536; index++) begin
      value = case_correction[index];
      if (!correction_known[index] || correction_shadow[index] != value) begin
        write_word(CORRECTION_BASE + 16'(4 * index), value);
        correction_shadow[index] = value;
        correction_known[index] = 1'b1;
        written++;
      end
    end
    for (int index = 0; index < 256; index++) begin
      value = case_twiddle[index];
      if (!twiddle_known[index] || twiddle_shadow[index] != value) begin
        write_word(TWIDDLE_BASE + 16'(4 * index), value);
        twiddle_shadow[index] = value;
        twiddle_known[index] = 1'b1;
        written++;
      end
    end
    progress($sformatf("case %s: %0d table entries written%s", case_name, written, second_phasor ? string'(" (second phasor table)") : string'("")));
  endtask

  // Read a case and program the block for it
  task automatic prepare_case(input string name);
    load_case(name);
    load_tables(1'b0);
    write_word(THRESHOLD_OFFSET, case_meta[1]);
    write_word(CTRL_OFFSET, 32'h1);
  endtask

  // Forget the records started before a core reset
  function automatic void restart_sequence();
    next_sequence = 0;
    starts_since_reset = 0;
    previous_start = -1;
    case_order_kept = 1'b1;
  endfunction

  // Queue the words that a record's list must hold
  function automatic void expect_list(input int start);
    int record;
    int previous;
    logic [67:0] line;
    logic [64:0] word;
    logic [64:0] mask;
    bit pair_zero;
    record = start_record[start];
    previous = start_previous[start];
    for (int index = 0; index < case_list_length[record]; index++) begin
      line = revision_final ? case_expected_final[case_first_word[record] + index]
                            : case_expected_base[case_first_word[record] + index];
      word = line[64:0];
      mask = '1;

      // Put in the sequence number the block gave
      word[47:43] = start_sequence[start][4:0];

      // Decide the pairing field when the case's order was not kept
      if (revision_final && !case_order_kept) begin
        pair_zero = previous < 0 || !start_listed[previous] || start_down[previous] == start_down[start]
                    || case_record_empty[start_record[previous]] || case_record_empty[record];
        if (pair_zero)
          word[63:48] = '0;
        else begin
          mask[63:48] = '0;
          unchecked_pair_words++;
        end
      end
      expected_words.push_back(word);
      expected_masks.push_back(mask);
      expected_starts.push_back(start);
      expected_indexes.push_back(index);
    end
  endfunction

  // Note a record start
  function automatic int note_start(input int record, input bit listed);
    int start;
    start = start_count;
    if (start >= MAX_STARTS)
      fail("too many record starts");
    start_count++;
    start_record[start] = record;
    start_sequence[start] = next_sequence;
    start_down[start] = case_record_down[record];
    start_listed[start] = listed;
    start_last_edge[start] = 0;
    start_done_edge[start] = 0;
    start_previous[start] = previous_start;
    next_sequence = (next_sequence + 1) % 64;

    // Track whether the case's own order still holds
    if (record != starts_since_reset || listed != case_meta[2][record])
      case_order_kept = 1'b0;
    starts_since_reset++;
    previous_start = start;
    if (listed) begin
      expect_list(start);
      in_flight++;
    end
    return start;
  endfunction

  // Sample line noise between samples
  bit sample_noise = 1'b1;
  logic [31:0] noise = 32'h1234_5678;

  // Drive the sample lines with no sample on them
  function automatic void drive_no_sample();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    smp_valid = 1'b0;
    smp_first = sample_noise && noise[0];
    if (sample_noise) begin
      smp_down = noise[1];
      smp_i = noise[13:2];
      smp_q = noise[25:14];
    end
  endfunction

  // Sample requests from the scenario
  bit sample_request = 1'b0;
  bit sample_request_stray = 1'b0;
  int sample_request_record = 0;
  int sample_request_count = 0;
  int sample_request_spacing = 2;
  bit sample_request_listed = 1'b0;
  int sample_result_start = 0;

  // Drive one record, or its first samples
  task automatic serve_record();
    logic [31:0] sample;
    int start;
    int record;
    sample_abort = 1'b0;
    record = sample_request_record;
    start = note_start(record, sample_request_listed);
    sample_result_start = start;
    if (sample_request_listed)
      progress($sformatf("record %0d (seq %0d) starts, %0d samples every %0d cycles", record, start_sequence[start],
                         sample_request_count, sample_request_spacing));
    else
      progress($sformatf("record %0d (seq %0d) starts, %0d samples every %0d cycles, no list expected", record,
                         start_sequence[start], sample_request_count, sample_request_spacing));
    for (int index = 0; index < sample_request_count; index++) begin
      @(negedge clk);
      if (sample_abort)
        break;
      sample = case_records[record * RECORD_SAMPLES + index % RECORD_SAMPLES];
      smp_valid = 1'b1;
      smp_first = index == 0;
      smp_down = (index == 0 || !sample_noise) ? sample[29] : noise[2];
      smp_i = sample[23:12];
      smp_q = sample[11:0];
      if (index == RECORD_SAMPLES - 1)
        start_last_edge[start] = edge_count + 1;
      repeat (sample_request_spacing - 1) begin
        @(negedge clk);
        drive_no_sample();
      end
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
  endtask

  // Drive samples outside any record
  task automatic serve_strays();
    for (int index = 0; index < sample_request_count; index++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = 1'b0;
      smp_i = 12'(index * 37);
      smp_q = 12'(index * 91);
      repeat (sample_request_spacing - 1) begin
        @(negedge clk);
        drive_no_sample();
      end
    end
    smp_first = 1'b0;
  endtask

  // Serve sample requests
  initial begin
    forever begin
      wait (sample_request);
      if (sample_request_stray)
        serve_strays();
      else
        serve_record();
      sample_request = 1'b0;
    end
  end

  // Send one record, or its first samples
  task automatic send_record(input int record, input int count, input int spacing, input bit listed, output int start);
    sample_request_stray = 1'b0;
    sample_request_record = record;
    sample_request_count = count;
    sample_request_spacing = spacing;
    sample_request_listed = listed;
    sample_request = 1'b1;
    wait (!sample_request);
    start = sample_result_start;
  endtask

  // Send samples outside any record
  task automatic send_strays(input int count, input int spacing);
    sample_request_stray = 1'b1;
    sample_request_count = count;
    sample_request_spacing = spacing;
    sample_request = 1'b1;
    wait (!sample_request);
  endtask

  // Wait for a record's list
  task automatic wait_list(input int start);
    longint limit;
    limit = edge_count + LIST_TIMEOUT;
    while (start_done_edge[start] == 0) begin
      @(negedge clk);
      if (edge_count > limit)
        fail($sformatf("the list of record %0d (seq %0d) did not come", start_record[start], start_sequence[start]));
    end
  endtask

  // Wait until fewer than a given number of lists are pending
  task automatic wait_in_flight_below(input int count);
    longint limit;
    limit = edge_count + LIST_TIMEOUT;
    while (in_flight >= count) begin
      @(negedge clk);
      if (edge_count > limit)
        fail($sformatf("%0d lists are still pending", in_flight));
    end
  endtask

  // Pulse rst_n at the current falling edge
  task automatic pulse_core_reset(input int low_cycles, input bit probe_samples);
    int start;
    rst_n = 1'b0;
    core_reset_low_edge = edge_count + 1;
    core_reset_high_edge = 0;
    flush_edge = core_reset_low_edge + 3;
    sample_abort = 1'b1;
    smp_valid = 1'b0;
    repeat (low_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    core_reset_high_edge = edge_count + 1;
    restart_sequence();
    expected_dropped = 0;
    expected_short = 0;
    expected_stray = 0;
    lists_done = 0;
    progress($sformatf("rst_n sampled low at edge %0d, high again at edge %0d", core_reset_low_edge, core_reset_high_edge));

    // Offer samples before and at the first edge that handles them
    if (probe_samples) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = 1'b0;
      @(negedge clk);
      smp_valid = 1'b0;
      @(negedge clk);
      start = note_start(0, 1'b0);
      expected_dropped++;
      smp_valid = 1'b1;
      smp_first = 1'b1;
      smp_down = case_records[0][29];
      @(negedge clk);
      smp_valid = 1'b0;
      smp_first = 1'b0;
      progress($sformatf("stray sample at edge %0d ignored in reset, record start at edge %0d offered while disabled",
                         core_reset_high_edge + 1, core_reset_high_edge + 3));
    end
  endtask

  // Reset both domains and find the revision
  task automatic start_run();
    logic [31:0] identifier;
    rst_n = 1'b0;
    aresetn = 1'b0;
    core_reset_low_edge = 1;
    core_reset_high_edge = 0;
    wait_cycles(8);
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_reset_high_edge = edge_count + 1;
    monitors_on = 1'b1;
    read_word(ID_OFFSET, identifier);
    if (identifier == ID_FINAL)
      revision_final = 1'b1;
    else if (identifier == ID_BASE)
      revision_final = 1'b0;
    else
      fail($sformatf("ID reads %08h, neither revision", identifier));
    progress($sformatf("clk period %0.3f ns, %s revision", period_ns, revision_final ? string'("final") : string'("base")));
  endtask

  // Check that nothing is left and pass
  task automatic finish_run();
    if (expected_words.size() != 0)
      fail($sformatf("%0d expected peak words never came", expected_words.size()));
    if (mismatches != 0)
      fail($sformatf("%0d peak words differ from the reference model", mismatches));
    if (unchecked_pair_words != 0)
      progress($sformatf("%0d pairing fields not compared, the case's record order was not kept", unchecked_pair_words));

    // Leave the verdict to the failure report
    if (failed)
      return;
    progress($sformatf("%0d peak words checked, %0d lists", words_checked, lists_done));
    $display("BENCH PASS");
    $finish;
  endtask

  // Send a case's records in its own order
  task automatic send_case(input int drop_method);
    int start;
    for (int record = 0; record < case_record_count; record++) begin
      if (case_meta[2][record]) begin
        wait_in_flight_below(2);
        send_record(record, RECORD_SAMPLES, 2, 1'b1, start);
      end else if (drop_method == DROP_BY_CUT) begin
        send_record(record, 600, 2, 1'b0, start);
        expected_short++;
      end else begin
        write_word(CTRL_OFFSET, 32'h0);
        send_record(record, RECORD_SAMPLES, 2, 1'b0, start);
        expected_dropped++;
        write_word(CTRL_OFFSET, 32'h1);
      end
    end
    wait_in_flight_below(1);
  endtask

  // Serve LIST interrupts as a host would
  task automatic serve_interrupts();
    logic [31:0] status;
    logic [31:0] records;
    while (host_running) begin
      wait_sample_point();
      if (irq && host_running) begin
        host_busy = 1'b1;
        read_word(IRQ_STATUS_OFFSET, status);
        if (status != 32'h1)
          fail($sformatf("IRQ_STATUS reads %08h in the workload, expected LIST alone", status));
        write_word(IRQ_STATUS_OFFSET, 32'h1);
        read_word(RECORDS_OFFSET, records);
        if (records != 32'(lists_done))
          fail($sformatf("RECORDS reads %0d after %0d lists", records, lists_done));
        host_interrupts++;
        host_busy = 1'b0;
      end
    end
  endtask

  // Workload run
  task automatic run_workload();
    int starts [0:5];
    longint spacing;
    longint record_cycles;
    longint latency;
    longint latency_cycles;
    longint power_from_ns;
    longint power_to_ns;
    sample_noise = 1'b0;
    prepare_case("workload");
    write_word(IRQ_ENABLE_OFFSET, 32'h1);
    host_running = 1'b1;
    fork
      serve_interrupts();
    join_none

    // Send two records back to back, then each at the list two before it
    power_from_ns = longint'($realtime);
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
    send_record(1, RECORD_SAMPLES, 2, 1'b1, starts[1]);
    wait_list(starts[0]);
    send_record(2, RECORD_SAMPLES, 2, 1'b1, starts[2]);
    wait_list(starts[1]);
    send_record(3, RECORD_SAMPLES, 2, 1'b1, starts[3]);
    wait_list(starts[2]);
    wait_list(starts[3]);
    power_to_ns = longint'($realtime);

    // Send two records one record time apart on an idle engine
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[4]);
    wait_negedge_at(start_last_edge[starts[4]] + RECORD_TIME - 2 * (RECORD_SAMPLES - 1) - 2);
    send_record(1, RECORD_SAMPLES, 2, 1'b1, starts[5]);
    wait_list(starts[4]);
    wait_list(starts[5]);
    if (start_last_edge[starts[5]] - start_last_edge[starts[4]] != RECORD_TIME)
      fail("the spaced records were not one record time apart");

    // Let the host serve the last list, then stop it
    for (int cycle = 0; cycle < 2000 && host_interrupts < 6; cycle++)
      @(negedge clk);
    host_running = 1'b0;
    while (host_busy)
      @(negedge clk);
    if (host_interrupts != 6)
      fail($sformatf("%0d LIST interrupts served for 6 lists", host_interrupts));
    check_counters("after the workload");
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after the workload");

    // Measure the record spacing while the engine is never idle
    record_cycles = 0;
    for (int index = 1; index < 4; index++) begin
      spacing = start_done_edge[starts[index]] - start_done_edge[starts[index - 1]];
      progress($sformatf("last peak words of records %0d and %0d are %0d cycles apart", index - 1, index, spacing));
      if (spacing > record_cycles)
        record_cycles = spacing;
    end

    // Measure the latency of records that came one record time apart
    latency_cycles = 0;
    foreach (starts[index]) begin
      if (index == 0 || index >= 4) begin
        latency = start_done_edge[starts[index]] - start_last_edge[starts[index]];
        progress($sformatf("record start %0d: %0d cycles from its last sample to its last peak word", index, latency));
        if (latency > latency_cycles)
          latency_cycles = latency;
      end
    end
    $display("FIGURE record_cycles %0d", record_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    $display("FIGURE power_from_ns %0d", power_from_ns);
    $display("FIGURE power_to_ns %0d", power_to_ns);
    if (record_cycles > RECORD_TIME)
      fail($sformatf("record_cycles %0d exceeds the record time %0d", record_cycles, RECORD_TIME));
    if (latency_cycles - record_cycles > LATENCY_MARGIN)
      fail($sformatf("latency_cycles %0d exceeds record_cycles %0d by more than %0d", latency_cycles, record_cycles, LATENCY_MARGIN));
  endtask

  // Apply one reset near an AXI access and judge the outcome
  task automatic reset_near_access(input bit core_domain, input bit write, input int offset, input logic [15:0] address,
                                   input logic [31:0] value, input int hold, output bit performed);
    longint base;
    longint handshake;
    longint reset_edge;
    longint first_aclk_edge;
    longint rise_edge;
    logic [1:0] response;
    logic [1:0] expected;
    logic [31:0] data;
    bit answered;
    string outcome;
    wait_sample_point();
    base = edge_count;
    fork
      begin
        wait_sample_point();
        if (write)
          axi_write(address, value, 4'hF, response, answered);
        else
          axi_read(address, data, response, answered);
      end
      begin
        wait_negedge_at(base + 4 + offset);
        if (core_domain)
          pulse_core_reset(hold, 1'b0);
        else begin
          aresetn = 1'b0;
          repeat (2 * hold)
            @(negedge clk);
          aresetn = 1'b1;
          while (axi_reset_sampled)
            @(negedge clk);
        end
      end
    join

    // Find when the access was taken
    if (write)
      handshake = (write_address_edge != 0 && write_data_edge != 0) ?
                  (write_address_edge > write_data_edge ? write_address_edge : write_data_edge) : 0;
    else
      handshake = read_address_edge;

    // Judge a core reset by the edges of the handshake and of the response. Aclk edges have odd
    // numbers, and an idle AXI side passes an access at its last handshake.
    if (core_domain) begin
      reset_edge = core_reset_low_edge;
      first_aclk_edge = reset_edge[0] ? reset_edge + 2 : reset_edge + 1;
      rise_edge = (write ? write_response_edge : read_response_edge) - 2;
      if (handshake == 0 || !answered)
        fail("rst_n: the access was not taken and answered across the reset");
      if (handshake <= reset_edge) begin
        performed = 1'b1;
        expected = rise_edge <= reset_edge ? OKAY : SLVERR;
        outcome = "passed at or before the reset";
        if (rise_edge > reset_edge && rise_edge != first_aclk_edge)
          fail($sformatf("rst_n: response to an access passed at edge %0d rose at edge %0d, reset at %0d, expected at %0d",
                         handshake, rise_edge, reset_edge, first_aclk_edge));
      end else if (handshake <= first_aclk_edge) begin
        performed = 1'b0;
        expected = SLVERR;
        outcome = "taken but not passed by the reset";
        if (rise_edge != first_aclk_edge)
          fail($sformatf("rst_n: response to an access taken at edge %0d rose at edge %0d, reset at %0d, expected at %0d",
                         handshake, rise_edge, reset_edge, first_aclk_edge));
      end else begin
        performed = 1'b1;
        expected = OKAY;
        outcome = "taken after the reset";
      end
      if (response != expected)
        fail($sformatf("rst_n: access %s (taken at edge %0d, reset at %0d, response at %0d) answered %0d, expected %0d",
                       outcome, handshake, reset_edge, rise_edge, response, expected));
      if (!write && response != OKAY && data != '0)
        fail("rst_n: a read answered SLVERR returned data");
      if (!write && response == OKAY && data != value)
        fail($sformatf("rst_n: read of %04h returned %08h, expected %08h", address, data, value));
      progress($sformatf("rst_n at offset %0d from the access: %s (taken at edge %0d, reset at %0d, response at %0d), response %0d",
                         offset, outcome, handshake, reset_edge, rise_edge, response));
    end

    // Judge an AXI reset by the handshakes
    else begin
      performed = handshake != 0;
      if (handshake == 0)
        outcome = "not taken";
      else if (handshake <= axi_reset_low_edge)
        outcome = answered ? string'("taken and answered before the reset") : string'("taken before the reset, response lost");
      else if (handshake > axi_reset_high_edge) begin
        outcome = "taken after the reset";
        if (!answered)
          fail("aresetn: an access taken after the reset got no response");
      end else
        fail($sformatf("aresetn: access taken at edge %0d while aresetn was low from edge %0d", handshake, axi_reset_low_edge));
      if (answered && response != OKAY)
        fail($sformatf("aresetn: access answered %0d", response));
      if (answered && !write && data != value)
        fail($sformatf("aresetn: read of %04h returned %08h, expected %08h", address, data, value));
      progress($sformatf("aresetn at offset %0d from the access: %s (taken at edge %0d, aresetn low at edge %0d)", offset,
                         outcome, handshake, axi_reset_low_edge));
    end
  endtask

  // Resets run
  task automatic run_resets();
    int starts [0:3];
    int start;
    bit performed;
    logic [31:0] data;
    logic [31:0] original;
    logic [1:0] response;
    bit answered;
    longint base;
    int records_before;
    bit after_reset;
    prepare_case("workload");

    // Reset the AXI side while a record is processed
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
    wait_cycles(1500);
    progress("aresetn during a register write while record 0 is processed");
    reset_near_access(1'b0, 1'b1, 0, IRQ_ENABLE_OFFSET, 32'h3, 6, performed);
    expect_word(IRQ_ENABLE_OFFSET, performed ? 32'h3 : 32'h0, "IRQ_ENABLE written across aresetn");
    wait_list(starts[0]);
    check_counters("after aresetn in mid-traffic");
    write_word(IRQ_ENABLE_OFFSET, 32'h0);

    // Disable for the sweeps over table accesses
    write_word(CTRL_OFFSET, 32'h0);
    wait_idle("before the reset sweeps");

    // Sweep rst_n across table writes and reads
    for (int offset = -3; offset <= 7; offset++) begin
      original = phasor_shadow[1000 + offset];
      reset_near_access(1'b1, 1'b1, offset, PHASOR_BASE + 16'(4 * (1000 + offset)), ~original, 8, performed);
      read_word(PHASOR_BASE + 16'(4 * (1000 + offset)), data);
      if (data != (performed ? ~original : original))
        fail($sformatf("phasor entry %0d reads %08h after a write across rst_n, expected %08h", 1000 + offset, data,
                       performed ? ~original : original));
      progress($sformatf("phasor entry %0d %s", 1000 + offset, performed ? string'("written") : string'("unchanged")));
      phasor_shadow[1000 + offset] = data;
    end
    for (int offset = -3; offset <= 7; offset++) begin
      reset_near_access(1'b1, 1'b0, offset, TWIDDLE_BASE + 16'(4 * (20 + offset)), twiddle_shadow[20 + offset], 8, performed);
    end

    // Sweep rst_n across register writes, which the reset undoes unless they come after it
    for (int offset = -3; offset <= 7; offset++) begin
      reset_near_access(1'b1, 1'b1, offset, THRESHOLD_OFFSET, 32'h100 + 32'(offset + 3), 8, performed);
      after_reset = write_address_edge > core_reset_high_edge && write_data_edge > core_reset_high_edge;
      expect_word(THRESHOLD_OFFSET, after_reset ? 32'h100 + 32'(offset + 3) : THRESHOLD_RESET, "THRESHOLD written across rst_n");
    end
    write_word(THRESHOLD_OFFSET, THRESHOLD_RESET);

    // Sweep aresetn across table writes and reads
    for (int offset = -3; offset <= 3; offset++) begin
      original = correction_shadow[700 + offset];
      reset_near_access(1'b0, 1'b1, offset, CORRECTION_BASE + 16'(4 * (700 + offset)), ~original, 2, performed);
      expect_word(THRESHOLD_OFFSET, THRESHOLD_RESET, "first access after aresetn");
      expect_word(CORRECTION_BASE + 16'(4 * (700 + offset)), performed ? ~original : original, "correction entry written across aresetn");
      correction_shadow[700 + offset] = performed ? ~original : original;
    end
    for (int offset = -3; offset <= 3; offset++) begin
      reset_near_access(1'b0, 1'b0, offset, PHASOR_BASE + 16'(4 * (10 + offset)), phasor_shadow[10 + offset], 2, performed);
      expect_word(ID_OFFSET, revision_final ? ID_FINAL : ID_BASE, "first read after aresetn");
    end

    // Restore the tables
    load_tables(1'b0);
    write_word(THRESHOLD_OFFSET, case_meta[1]);
    write_word(CTRL_OFFSET, 32'h1);
    write_word(IRQ_ENABLE_OFFSET, 32'h2);

    // Reset the core during a record, with a read in flight
    send_record(1, RECORD_SAMPLES, 2, 1'b1, starts[1]);
    fork
      send_record(2, RECORD_SAMPLES, 2, 1'b1, starts[2]);
    join_none
    wait_cycles(600);
    progress("rst_n during record 2's samples and a read of RECORDS, record 1 in the engine");
    records_before = lists_done;
    wait_sample_point();
    base = edge_count;
    fork
      begin
        wait_sample_point();
        axi_read(RECORDS_OFFSET, data, response, answered);
        if (!(response == OKAY && data == 32'(records_before)) && !(response == SLVERR && data == '0))
          fail($sformatf("read of RECORDS across rst_n answered %0d with %08h", response, data));

        // Present an access while the readies are low
        axi_read(THRESHOLD_OFFSET, data, response, answered);
        if (response != OKAY || data != THRESHOLD_RESET)
          fail($sformatf("first read after rst_n answered %0d with %08h", response, data));
        progress($sformatf("read presented during rst_n taken at edge %0d, after the core left reset", read_address_edge));
      end
      begin
        wait_negedge_at(base + 5);
        pulse_core_reset(24, 1'b1);
      end
    join
    wait_cycles(20);

    // Read every register at its reset value
    expect_word(ID_OFFSET, revision_final ? ID_FINAL : ID_BASE, "ID after rst_n");
    expect_word(CTRL_OFFSET, 32'h0, "CTRL after rst_n");
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after rst_n");
    expect_word(THRESHOLD_OFFSET, THRESHOLD_RESET, "THRESHOLD after rst_n");
    expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after rst_n and one dropped start");
    expect_word(IRQ_ENABLE_OFFSET, 32'h0, "IRQ_ENABLE after rst_n");
    check_counters("after rst_n and one dropped start");
    write_word(IRQ_STATUS_OFFSET, 32'h3);
    expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS cleared");

    // Send a record on the kept tables
    write_word(THRESHOLD_OFFSET, case_meta[1]);
    write_word(CTRL_OFFSET, 32'h1);
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[3]);
    wait_list(starts[3]);
    check_counters("after a record on the kept tables");
  endtask

  // Present one access around an aresetn pulse and judge its handshakes and responses. Drive the
  // pins here, because the AXI servers raise their valids only one aclk cycle after aresetn rises.
  task automatic access_across_axi_reset(input bit write, input int reset_cycles, input int address_start,
                                         input int data_start, input logic [15:0] address, input logic [31:0] value);
    bit address_taken;
    bit data_taken;
    longint address_edge;
    longint data_edge;
    longint last_edge;
    longint response_edge;
    longint reset_edge;
    longint ready_edge;
    int write_responses;
    int read_responses;
    int responses;
    logic [1:0] response;
    logic [31:0] data;
    string what;
    string outcome;
    address_taken = 1'b0;
    data_taken = !write;
    address_edge = 0;
    data_edge = 0;
    response_edge = 0;
    write_responses = 0;
    read_responses = 0;
    response = OKAY;
    data = '0;
    if (write)
      what = $sformatf("write of %04h, aresetn low for %0d, address from cycle %0d, data from cycle %0d", address,
                       reset_cycles, address_start, data_start);
    else
      what = $sformatf("read of %04h, aresetn low for %0d, address from cycle %0d", address, reset_cycles, address_start);

    // Start from an idle AXI side with its readies high
    wait_sample_point();
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("%s: the AXI side is not idle with its readies high", what));
    write_outstanding = write;
    read_outstanding = !write;

    // Step through aclk cycles, with aresetn low from cycle 0
    wait_drive_point();
    for (int cycle = -3; cycle < 24; cycle++) begin
      aresetn = !(cycle >= 0 && cycle < reset_cycles);
      if (!aresetn && ((!address_taken && address_start < cycle) || (!data_taken && data_start < cycle)))
        fail($sformatf("%s: the access was not taken before aresetn fell", what));

      // Raise each valid from its start cycle and hold it until taken
      if (write) begin
        s_axi_awaddr = address;
        s_axi_wdata = value;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = aresetn && !address_taken && cycle >= address_start;
        s_axi_wvalid = aresetn && !data_taken && cycle >= data_start;
      end else begin
        s_axi_araddr = address;
        s_axi_arvalid = aresetn && !address_taken && cycle >= address_start;
      end

      // Note the handshakes at the next aclk edge
      wait_sample_point();
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
        address_taken = 1'b1;
        address_edge = edge_count + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken = 1'b1;
        data_edge = edge_count + 1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_responses++;
        response = s_axi_bresp;
        response_edge = edge_count + 1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_responses++;
        response = s_axi_rresp;
        data = s_axi_rdata;
        response_edge = edge_count + 1;
      end
      wait_drive_point();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;

    // Refuse a handshake from the reset up to the edge after the readies rise again
    reset_edge = axi_reset_low_edge;
    ready_edge = axi_reset_high_edge + 2;
    if (!write)
      data_edge = address_edge;
    if (!address_taken || !data_taken)
      fail($sformatf("%s: the access was never taken", what));
    if ((address_edge > reset_edge && address_edge <= ready_edge) || (data_edge > reset_edge && data_edge <= ready_edge))
      fail($sformatf("%s: handshake at edge %0d while the AXI side was in reset (aresetn sampled low at edge %0d, high again at %0d)",
                     what, address_edge > data_edge ? address_edge : data_edge, reset_edge, axi_reset_high_edge));

    // Expect one response, which may be lost only for an access taken before the reset
    last_edge = address_edge > data_edge ? address_edge : data_edge;
    responses = write ? write_responses : read_responses;
    if ((write ? read_responses : write_responses) != 0)
      fail($sformatf("%s: a response came on the other channel", what));
    if (last_edge < reset_edge) begin
      outcome = responses != 0 ? string'("taken before the reset and answered") : string'("taken before the reset, response lost");
      if (responses > 1 || (responses == 1 && response_edge > reset_edge + 2))
        fail($sformatf("%s: %0d responses, the last at edge %0d, to an access taken at edge %0d before aresetn at %0d",
                       what, responses, response_edge, last_edge, reset_edge));
    end else begin
      outcome = "taken after the reset";
      if (responses != 1)
        fail($sformatf("%s: %0d responses to an access taken at edge %0d after aresetn at %0d, expected one",
                       what, responses, last_edge, reset_edge));
    end
    if (responses != 0 && response != OKAY)
      fail($sformatf("%s: answered %0d, expected OKAY", what, response));
    if (responses != 0 && !write && data != value)
      fail($sformatf("%s: returned %08h, expected %08h", what, data, value));
    progress($sformatf("%s: %s (taken at edge %0d, aresetn low at edge %0d, response at %0d)", what, outcome, last_edge,
                       reset_edge, response_edge));
  endtask

  // AXI reset run
  task automatic run_axi_reset();
    logic [15:0] targets [0:1];
    logic [31:0] value;
    int starts [0:4];
    int round;
    targets = '{THRESHOLD_OFFSET, CORRECTION_BASE + 16'(4 * 321)};
    round = 0;

    // Sweep the valids' start over the first cycles after a short aresetn, and before it
    for (int reset_cycles = 1; reset_cycles <= 2; reset_cycles++) begin
      starts = '{reset_cycles, reset_cycles + 1, reset_cycles + 2, -1, -2};
      foreach (targets[target]) begin
        foreach (starts[index]) begin
          value = target == 0 ? 32'h200 + 32'(round) : 32'hC0DE_0000 + 32'(round);
          access_across_axi_reset(1'b1, reset_cycles, starts[index], starts[index], targets[target], value);
          expect_word(targets[target], value, "entry written across aresetn");
          access_across_axi_reset(1'b0, reset_cycles, starts[index], starts[index], targets[target], value);
          round++;
        end
      end
    end

    // Split the write's address and data after a one-cycle aresetn
    for (int lead = -2; lead <= 2; lead++) begin
      if (lead == 0)
        continue;
      value = 32'h300 + 32'(lead + 2);
      access_across_axi_reset(1'b1, 1, lead > 0 ? 1 + lead : 1, lead < 0 ? 1 - lead : 1, THRESHOLD_OFFSET, value);
      expect_word(THRESHOLD_OFFSET, value, "THRESHOLD written across aresetn");
    end
    progress($sformatf("%0d accesses across aresetn, each with at most one response and none taken in reset", 2 * round + 4));

    // Leave the core untouched by the AXI resets
    expect_word(CTRL_OFFSET, 32'h0, "CTRL after the AXI resets");
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after the AXI resets");
    check_counters("after the AXI resets");
  endtask

  // Idle reset run
  task automatic run_idle_reset();
    int start;
    logic [31:0] identifier;

    // Make every counter and IRQ bit differ from reset
    load_case("workload");
    send_strays(2, 2);
    expected_stray = 2;
    wait_cycles(10);
    send_record(0, 16, 2, 1'b0, start);
    expected_dropped = 1;
    write_word(CTRL_OFFSET, 32'h1);
    fork
      send_record(1, 300, 2, 1'b0, start);
    join_none
    wait_cycles(300);
    write_word(CTRL_OFFSET, 32'h0);
    expected_short = 1;
    wait_cycles(400);

    // Program every RW register
    write_word(CTRL_OFFSET, 32'h1);
    write_word(THRESHOLD_OFFSET, 32'hABC);
    write_word(IRQ_ENABLE_OFFSET, 32'h3);
    expect_word(CTRL_OFFSET, 32'h1, "CTRL programmed");
    expect_word(THRESHOLD_OFFSET, 32'hABC, "THRESHOLD programmed");
    expect_word(IRQ_ENABLE_OFFSET, 32'h3, "IRQ_ENABLE programmed");
    expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after strays");
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS while idle and enabled");
    check_counters("before the idle resets");
    expect_irq(1'b1, "irq with DROP enabled");

    // Reset the AXI side alone while idle
    wait_cycles(200);
    progress("aresetn while every unit is idle");
    aresetn = 1'b0;
    wait_cycles(16);
    aresetn = 1'b1;
    expect_word(THRESHOLD_OFFSET, 32'hABC, "THRESHOLD after aresetn");
    expect_word(CTRL_OFFSET, 32'h1, "CTRL after aresetn");
    expect_word(IRQ_ENABLE_OFFSET, 32'h3, "IRQ_ENABLE after aresetn");
    expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after aresetn");
    check_counters("after aresetn while idle");
    expect_irq(1'b1, "irq after aresetn");

    // Reset the core alone while idle
    wait_cycles(200);
    progress("rst_n for 16 cycles while every unit is idle");
    @(negedge clk);
    pulse_core_reset(16, 1'b0);
    wait_cycles(4);
    read_word(ID_OFFSET, identifier);
    if (identifier != (revision_final ? ID_FINAL : ID_BASE))
      fail($sformatf("ID reads %08h after rst_n", identifier));
    expect_word(CTRL_OFFSET, 32'h0, "CTRL after rst_n");
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after rst_n");
    expect_word(THRESHOLD_OFFSET, THRESHOLD_RESET, "THRESHOLD after rst_n");
    expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS after rst_n");
    expect_word(IRQ_ENABLE_OFFSET, 32'h0, "IRQ_ENABLE after rst_n");
    check_counters("after rst_n while idle");
    expect_irq(1'b0, "irq after rst_n");
  endtask

  // Check one table entry's byte strobes
  task automatic check_strobes(input logic [15:0] address, input logic [31:0] original);
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [3:0] strobe;
    pattern = 32'hA55A_3CC3;
    expected = original;
    for (int step = 0; step < 4; step++) begin
      strobe = step == 0 ? 4'b0001 : step == 1 ? 4'b1010 : step == 2 ? 4'b0100 : 4'b0000;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      write_word(address, pattern, strobe);
      expected = (expected & ~mask) | (pattern & mask);
      expect_word(address, expected, $sformatf("byte strobes %04b", strobe));
      pattern = ~pattern;
    end
    write_word(address, original);
    expect_word(address, original, "entry restored");
  endtask

  // AXI run
  task automatic run_axi();
    int start;
    logic [31:0] data;
    logic [31:0] write_data;
    logic [1:0] response;
    bit answered;
    bit sets [0:18];
    longint base;
    int first_set;
    logic [15:0] unmapped [0:9];
    logic [15:0] read_only [0:5];
    logic [31:0] status;
    load_case("workload");

    // Write every twiddle wrong, then load every table
    for (int index = 0; index < 256; index++)
      write_word(TWIDDLE_BASE + 16'(4 * index), ~case_twiddle[index] ^ 32'(index));
    progress("twiddle table written with wrong values");
    load_tables(1'b0);

    // Read back every window
    for (int index = 0; index < 1024; index++)
      expect_word(PHASOR_BASE + 16'(4 * index), phasor_shadow[index], "phasor read-back");
    for (int index = 0; index < 1536; index++)
      expect_word(CORRECTION_BASE + 16'(4 * index), correction_shadow[index], "correction read-back");
    for (int index = 0; index < 256; index++)
      expect_word(TWIDDLE_BASE + 16'(4 * index), twiddle_shadow[index], "twiddle read-back");
    progress("every table entry read back");

    // Check byte strobes on tables and registers
    check_strobes(PHASOR_BASE + 16'(4 * 5), phasor_shadow[5]);
    check_strobes(CORRECTION_BASE + 16'(4 * 1535), correction_shadow[1535]);
    check_strobes(TWIDDLE_BASE + 16'(4 * 255), twiddle_shadow[255]);
    write_word(THRESHOLD_OFFSET, 32'hFFF, 4'b0010);
    expect_word(THRESHOLD_OFFSET, 32'hF40, "THRESHOLD after a write of byte 1");
    write_word(THRESHOLD_OFFSET, 32'h0, 4'b0001);
    expect_word(THRESHOLD_OFFSET, 32'hF00, "THRESHOLD after a write of byte 0");
    write_word(IRQ_ENABLE_OFFSET, 32'h3, 4'b0000);
    expect_word(IRQ_ENABLE_OFFSET, 32'h0, "IRQ_ENABLE after a write with no strobe");
    write_word(THRESHOLD_OFFSET, case_meta[1]);
    progress("byte strobes checked on tables and registers");

    // Hold responses until the master is ready
    axi_write(THRESHOLD_OFFSET, 32'h123, 4'hF, response, answered, 0, 5);
    if (!answered || response != OKAY)
      fail($sformatf("write with bready held low answered %0d", response));
    axi_read(THRESHOLD_OFFSET, data, response, answered, 5);
    if (!answered || response != OKAY || data != 32'h123)
      fail($sformatf("read with rready held low answered %0d with %08h", response, data));
    axi_read(CORRECTION_BASE + 16'(4 * 100), data, response, answered, 7);
    if (!answered || response != OKAY || data != correction_shadow[100])
      fail($sformatf("table read with rready held low answered %0d with %08h", response, data));
    axi_read(16'h8000, data, response, answered, 4);
    if (!answered || response != DECERR || data != '0)
      fail($sformatf("unmapped read with rready held low answered %0d with %08h", response, data));
    axi_write(16'h8000, 32'h1, 4'hF, response, answered, 0, 4);
    if (!answered || response != DECERR)
      fail($sformatf("unmapped write with bready held low answered %0d", response));
    write_word(THRESHOLD_OFFSET, case_meta[1]);
    progress("responses held while bready and rready were low");

    // Ignore address bits 1:0
    write_word(PHASOR_BASE + 16'(4 * 7) + 16'd3, ~phasor_shadow[7]);
    expect_word(PHASOR_BASE + 16'(4 * 7) + 16'd1, ~phasor_shadow[7], "phasor entry 7 through unaligned addresses");
    write_word(PHASOR_BASE + 16'(4 * 7) + 16'd2, phasor_shadow[7]);
    expect_word(PHASOR_BASE + 16'(4 * 7), phasor_shadow[7], "phasor entry 7 restored");

    // Answer unmapped addresses with DECERR
    unmapped = '{16'h0028, 16'h0FFC, 16'h3800, 16'h3FFC, 16'h4400, 16'h5000, 16'h8004, 16'hC000, 16'h9000, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_response(1'b1, unmapped[index], 32'h0000_0001, DECERR, "unmapped write");
      expect_response(1'b0, unmapped[index], 32'h0, DECERR, "unmapped read");
    end
    expect_word(CTRL_OFFSET, 32'h0, "CTRL after unmapped writes");
    expect_word(TWIDDLE_BASE, twiddle_shadow[0], "twiddle entry 0 after unmapped writes");
    expect_word(CORRECTION_BASE, correction_shadow[0], "correction entry 0 after unmapped writes");
    expect_word(PHASOR_BASE, phasor_shadow[0], "phasor entry 0 after unmapped writes");
    progress("unmapped addresses answered DECERR");

    // Ignore writes to read-only registers
    read_only = '{ID_OFFSET, STATUS_OFFSET, RECORDS_OFFSET, DROPPED_OFFSET, SHORT_OFFSET, STRAY_OFFSET};
    foreach (read_only[index])
      write_word(read_only[index], 32'hFFFF_FFFF);
    expect_word(ID_OFFSET, revision_final ? ID_FINAL : ID_BASE, "ID after a write");
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after a write");
    check_counters("after writes to the counters");

    // Raise DROP from stray samples at both clk phases
    write_word(IRQ_ENABLE_OFFSET, 32'h0);
    wait_sample_point();
    send_strays(1, 2);
    expected_stray++;
    expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after a stray sample between aclk edges");
    expect_irq(1'b0, "irq with DROP disabled");
    write_word(IRQ_ENABLE_OFFSET, 32'h2);
    expect_irq(1'b1, "irq with DROP enabled");
    write_word(IRQ_STATUS_OFFSET, 32'h1);
    expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after clearing LIST alone");
    expect_irq(1'b1, "irq after clearing LIST alone");
    write_word(IRQ_STATUS_OFFSET, 32'h2);
    expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS after clearing DROP");
    expect_irq(1'b0, "irq after clearing DROP");
    wait_drive_point();
    send_strays(1, 2);
    expected_stray++;
    expect_word(IRQ_STATUS_OFFSET, 32'h2, "IRQ_STATUS after a stray sample on an aclk edge");
    expect_irq(1'b1, "irq after a stray sample on an aclk edge");

    // Read counters twice
    expect_word(STRAY_OFFSET, expected_stray, "STRAY, first read");
    expect_word(STRAY_OFFSET, expected_stray, "STRAY, second read");

    // Sweep a stray sample across a clear of DROP
    for (int offset = -10; offset <= 8; offset++) begin
      write_word(IRQ_STATUS_OFFSET, 32'h2);
      wait_sample_point();
      base = edge_count;
      fork
        begin
          repeat (7)
            wait_sample_point();
          write_word(IRQ_STATUS_OFFSET, 32'h2);
        end
        begin
          wait_negedge_at(base + 16 + offset);
          smp_valid = 1'b1;
          smp_first = 1'b0;
          @(negedge clk);
          smp_valid = 1'b0;
        end
      join
      expected_stray++;
      read_word(IRQ_STATUS_OFFSET, data);
      sets[offset + 10] = data[1];
      if (write_address_edge != base + 17 || write_data_edge != base + 17)
        progress($sformatf("clear taken at edge %0d, not %0d", write_address_edge, base + 17));
    end
    first_set = 99;
    for (int offset = -10; offset <= 8; offset++) begin
      if (sets[offset + 10] && first_set == 99)
        first_set = offset;
      if (!sets[offset + 10] && first_set != 99)
        fail($sformatf("DROP is clear with a stray %0d cycles from the clear but set with one at %0d", offset, first_set));
    end
    if (first_set == 99 || first_set == -10)
      fail("DROP did not both clear and stay set across the sweep");
    progress($sformatf("DROP stays set for a stray sample from %0d cycles after the clear's handshake", first_set));
    check_counters("after the stray sweep");
    write_word(IRQ_STATUS_OFFSET, 32'h2);
    write_word(IRQ_ENABLE_OFFSET, 32'h0);

    // Send a read and a write together, to a register and to each table, with AW and W in each order
    for (int round = 0; round < 12; round++) begin
      logic [15:0] address;
      logic [31:0] old_value;
      int target;
      int lead;
      target = round % 4;
      lead = round < 4 ? 0 : round < 8 ? 3 : -3;
      address = target == 0 ? THRESHOLD_OFFSET : target == 1 ? PHASOR_BASE + 16'(4 * 9) :
                target == 2 ? CORRECTION_BASE + 16'(4 * 9) : TWIDDLE_BASE + 16'(4 * 9);
      old_value = target == 0 ? case_meta[1] : target == 1 ? phasor_shadow[9] : target == 2 ? correction_shadow[9] : twiddle_shadow[9];
      write_data = target == 0 ? 32'h2AB : ~old_value;
      fork
        write_word(address, write_data, 4'hF, lead);
        read_word(address, data);
      join
      if (read_address_edge >= (write_address_edge > write_data_edge ? write_address_edge : write_data_edge)) begin
        if (data != write_data)
          fail($sformatf("read and write of %04h together: read returned %08h, expected the written %08h", address, data, write_data));
      end else if (data != old_value)
        fail($sformatf("read of %04h ahead of a write returned %08h, expected %08h", address, data, old_value));
      progress($sformatf("read and write of %04h together: address taken at edge %0d, data at %0d, read at %0d, read returned %08h",
                         address, write_address_edge, write_data_edge, read_address_edge, data));
      expect_word(address, write_data, "written entry");
      write_word(address, old_value);
    end

    // Read one to three aclk cycles behind a write to the same register or table entry
    for (int round = 0; round < 12; round++) begin
      logic [15:0] address;
      logic [31:0] old_value;
      longint write_edge;
      int target;
      int gap;
      target = round % 4;
      gap = 1 + round / 4;
      address = target == 0 ? THRESHOLD_OFFSET : target == 1 ? PHASOR_BASE + 16'(4 * 13) :
                target == 2 ? CORRECTION_BASE + 16'(4 * 13) : TWIDDLE_BASE + 16'(4 * 13);
      old_value = target == 0 ? case_meta[1] : target == 1 ? phasor_shadow[13] : target == 2 ? correction_shadow[13] : twiddle_shadow[13];
      write_data = target == 0 ? 32'h3C5 : ~old_value;
      fork
        write_word(address, write_data);
        begin
          repeat (gap)
            wait_drive_point();
          read_word(address, data);
        end
      join

      // Check the spacing of the handshakes, then the data
      write_edge = write_address_edge > write_data_edge ? write_address_edge : write_data_edge;
      if (read_address_edge != write_edge + 2 * gap)
        fail($sformatf("read of %04h taken at edge %0d, expected %0d, %0d aclk cycles after the write", address,
                       read_address_edge, write_edge + 2 * gap, gap));
      if (read_response_edge <= write_response_edge)
        fail($sformatf("read of %04h answered at edge %0d, not after the write's response at %0d", address,
                       read_response_edge, write_response_edge));
      if (data != write_data)
        fail($sformatf("read of %04h %0d aclk cycles behind a write returned %08h, expected the written %08h", address,
                       gap, data, write_data));
      progress($sformatf("read of %04h taken %0d aclk cycles after the write at edge %0d returned the written %08h",
                         address, gap, write_edge, data));
      write_word(address, old_value);
    end

    // Refuse table access while enabled
    write_word(CTRL_OFFSET, 32'h1);
    expect_response(1'b1, PHASOR_BASE + 16'(4 * 11), 32'h1234_5678, SLVERR, "phasor write while enabled");
    expect_response(1'b0, PHASOR_BASE + 16'(4 * 11), 32'h0, SLVERR, "phasor read while enabled");
    expect_response(1'b1, CORRECTION_BASE + 16'(4 * 11), 32'h1234_5678, SLVERR, "correction write while enabled");
    expect_response(1'b0, TWIDDLE_BASE + 16'(4 * 11), 32'h0, SLVERR, "twiddle read while enabled");
    expect_response(1'b1, TWIDDLE_BASE + 16'(4 * 11), 32'h1234_5678, SLVERR, "twiddle write while enabled");

    // Refuse table access while busy
    send_record(0, RECORD_SAMPLES, 2, 1'b1, start);
    write_word(CTRL_OFFSET, 32'h0);
    ready_mode = READY_LOW;

    // Let the last samples reach the record buffer
    wait_cycles(30);
    read_word(STATUS_OFFSET, status);
    if (status[0] || !status[2])
      fail($sformatf("STATUS reads %08h with a record in the engine", status));
    expect_response(1'b1, PHASOR_BASE + 16'(4 * 11), 32'h1234_5678, SLVERR, "phasor write while busy");
    expect_response(1'b1, CORRECTION_BASE + 16'(4 * 11), 32'h1234_5678, SLVERR, "correction write while busy");
    expect_response(1'b1, TWIDDLE_BASE + 16'(4 * 11), 32'h1234_5678, SLVERR, "twiddle write while busy");
    expect_response(1'b0, CORRECTION_BASE + 16'(4 * 11), 32'h0, SLVERR, "correction read while busy");
    progress("table access refused while enabled and while busy");

    // Hold the list and see PEAK
    while (!pk_valid)
      @(negedge clk);
    wait_cycles(50);
    read_word(STATUS_OFFSET, status);
    if (status[0] || !status[3])
      fail($sformatf("STATUS reads %08h with a list held", status));
    ready_mode = READY_HIGH;
    wait_list(start);
    wait_cycles(20);
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after the list");
    expect_word(IRQ_STATUS_OFFSET, 32'h1, "IRQ_STATUS after the list");
    expect_word(PHASOR_BASE + 16'(4 * 11), phasor_shadow[11], "phasor entry 11 after refused writes");
    expect_word(CORRECTION_BASE + 16'(4 * 11), correction_shadow[11], "correction entry 11 after refused writes");
    expect_word(TWIDDLE_BASE + 16'(4 * 11), twiddle_shadow[11], "twiddle entry 11 after refused writes");
    check_counters("after the record");

    // Take a list's last word around the commit edge of a clear of LIST. The clear is taken
    // at edge base + 7 and commits at base + 8, where a word taken at base + 7 sets LIST.
    write_word(CTRL_OFFSET, 32'h1);
    ready_mode = READY_HOLD_LAST;
    for (int offset = -3; offset <= 2; offset++) begin
      ready_take_edge = 0;
      send_record(0, RECORD_SAMPLES, 2, 1'b1, start);
      while (!(pk_valid && pk_last))
        @(negedge clk);
      write_word(IRQ_STATUS_OFFSET, 32'h1);
      expect_word(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS with a last word held");

      // Schedule the take, then the clear
      wait_sample_point();
      base = edge_count;
      ready_take_edge = base + 7 + offset;
      repeat (2)
        wait_sample_point();
      write_word(IRQ_STATUS_OFFSET, 32'h1);
      if (write_address_edge != base + 7 || write_data_edge != base + 7)
        fail($sformatf("scheduling error: clear of LIST taken at edge %0d, not %0d", write_address_edge, base + 7));
      wait_list(start);
      if (start_done_edge[start] != base + 7 + offset)
        fail($sformatf("scheduling error: last word taken at edge %0d, not %0d", start_done_edge[start], base + 7 + offset));

      // Expect LIST set from a word taken at or after the clear's handshake
      read_word(IRQ_STATUS_OFFSET, data);
      if (data[0] != (offset >= 0))
        fail($sformatf("IRQ_STATUS reads %08h with the last word taken %0d cycles from the clear's handshake, expected LIST %0d",
                       data, offset, offset >= 0));
      progress($sformatf("last word taken %0d cycles from the clear's handshake: LIST %s", offset,
                         data[0] ? string'("stays set") : string'("cleared")));
    end
    ready_mode = READY_HIGH;
    write_word(IRQ_STATUS_OFFSET, 32'h1);
    write_word(CTRL_OFFSET, 32'h0);
    check_counters("after the LIST sweep");
  endtask

  // Overrun run
  task automatic run_overrun();
    int starts [0:7];
    int start;
    logic [31:0] status;
    logic [1:0] last_half;
    prepare_case("short");

    // Send the case: a full record, a short one and a full one
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
    send_record(1, 600, 2, 1'b0, starts[1]);
    expected_short++;
    send_record(2, RECORD_SAMPLES, 2, 1'b1, starts[2]);
    read_word(SHORT_OFFSET, status);
    if (status != 32'h1)
      fail($sformatf("SHORT reads %0d after a record cut short", status));

    // Follow with another full one when a half is free
    wait_list(starts[0]);
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[3]);

    // Start a record while both halves are busy
    read_word(STATUS_OFFSET, status);
    if (status[5:4] != 2'b11)
      fail($sformatf("STATUS reads %08h with two records held", status));
    send_record(2, RECORD_SAMPLES, 2, 1'b0, starts[4]);
    expected_dropped++;
    check_counters("after a start with both halves busy");

    // Send a long record once a half is free
    wait_list(starts[2]);
    send_record(2, RECORD_SAMPLES + 5, 2, 1'b1, starts[5]);
    expected_stray += 5;

    // Find the half that the long record took
    wait_list(starts[3]);
    read_word(STATUS_OFFSET, status);
    last_half = status[5:4];
    if (last_half != 2'b01 && last_half != 2'b10)
      fail($sformatf("STATUS reads %08h with one record held", status));
    progress($sformatf("the long record took half %0d", last_half[1]));
    wait_list(starts[5]);
    check_counters("after a long record");

    // Send stray samples
    send_strays(3, 3);
    expected_stray += 3;
    check_counters("after stray samples");

    // Disable while a record is half received
    wait_idle("before the disable");
    fork
      send_record(0, RECORD_SAMPLES, 2, 1'b0, starts[6]);
    join_none
    wait_cycles(300);
    read_word(STATUS_OFFSET, status);
    if (status[5:4] != (last_half ^ 2'b11) || !status[1])
      fail($sformatf("STATUS reads %08h while a record arrives with both halves free, the last taken being half %0d",
                     status, last_half[1]));
    wait_cycles(600);
    write_word(CTRL_OFFSET, 32'h0);
    expected_short++;
    wait_cycles(1400);
    read_word(STATUS_OFFSET, status);
    if (status != STATUS_IDLE)
      fail($sformatf("STATUS reads %08h after the record was abandoned", status));
    check_counters("after disabling in mid-record");
    expect_word(IRQ_STATUS_OFFSET, 32'h3, "IRQ_STATUS after the overrun cases");

    // Pause a record long after its last sample has left the de-ramp unit
    write_word(CTRL_OFFSET, 32'h1);
    send_record(1, 100, 2, 1'b0, starts[7]);
    for (int poll = 0; poll < 4; poll++) begin
      wait_cycles(150);
      read_word(STATUS_OFFSET, status);
      if (!status[1] || status[0])
        fail($sformatf("STATUS reads %08h while a record pauses after 100 samples", status));
    end
    progress("CAPTURE stays set while a record pauses");

    // Abandon the paused record
    write_word(CTRL_OFFSET, 32'h0);
    expected_short++;
    wait_cycles(40);
    expect_word(STATUS_OFFSET, STATUS_IDLE, "STATUS after abandoning the paused record");
    check_counters("after abandoning the paused record");
  endtask

  // Back-pressure run
  task automatic run_backpressure();
    int starts [0:7];
    logic [31:0] status;
    bit listed;
    prepare_case("workload");

    // Hold pk_ready low across the next record's list
    ready_mode = READY_LOW;
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
    send_record(1, RECORD_SAMPLES, 2, 1'b1, starts[1]);
    wait_cycles(9000);
    read_word(STATUS_OFFSET, status);
    listed = status[5:4] != 2'b11;
    send_record(2, RECORD_SAMPLES, 2, listed, starts[2]);
    if (!listed)
      expected_dropped++;
    wait_cycles(9000);
    if (lists_done != 0 || !pk_valid)
      fail("a list moved while pk_ready was low");
    progress($sformatf("pk_ready released %0d cycles after record 1's last sample", edge_count - start_last_edge[starts[1]]));

    // Release with uneven readiness
    ready_mode = READY_UNEVEN;
    wait_in_flight_below(1);
    check_counters("after the stall");

    // Send a slow record and a full-rate one behind it
    send_record(1, RECORD_SAMPLES, 8, 1'b1, starts[4]);
    send_record(3, RECORD_SAMPLES, 2, 1'b1, starts[5]);
    wait_in_flight_below(1);
    progress($sformatf("full-rate record behind a slow one: %0d cycles from its last sample to its list",
                       start_done_edge[starts[5]] - start_last_edge[starts[5]]));
    ready_mode = READY_HIGH;
    check_counters("after uneven records");
  endtask

  // Arithmetic cases run
  task automatic run_cases();
    string names [0:11];
    names = '{"fullscale", "quiet_loud", "edges", "many_peaks", "no_peak", "dispersion", "floor_edge", "list_lengths",
              "ties", "alignment", "sole_segment", "tie_order"};
    ready_mode = READY_UNEVEN;
    foreach (names[index]) begin
      if (index > 0) begin
        @(negedge clk);
        pulse_core_reset(8, 1'b0);
        wait_cycles(4);
      end
      prepare_case(names[index]);
      send_case(DROP_BY_CUT);
      check_counters({"after case ", names[index]});
    end
  endtask

  // Send records while the block is disabled
  bit stream_stop = 1'b0;
  bit stream_between = 1'b0;
  int stream_dropped = 0;
  task automatic stream_disabled(input int record);
    int start;
    while (!stream_stop) begin
      stream_between = 1'b0;
      send_record(record, RECORD_SAMPLES, 2, 1'b0, start);
      stream_dropped++;
      stream_between = 1'b1;
      wait_cycles(100);
    end
  endtask

  // Reload run
  task automatic run_reload();
    int starts [0:3];
    logic [1:0] response;
    bit answered;
    prepare_case("reload");

    // Send the records for the first table
    send_record(0, RECORD_SAMPLES, 2, 1'b1, starts[0]);
    send_record(1, RECORD_SAMPLES, 2, 1'b1, starts[1]);
    write_word(CTRL_OFFSET, 32'h0);
    progress("disabled with two records in process, chirps keep coming");

    // Keep chirps coming while disabled
    stream_stop = 1'b0;
    fork
      stream_disabled(2);
    join_none

    // Refuse the load while busy
    expect_response(1'b1, PHASOR_BASE, case_phasor2[0], SLVERR, "phasor write while busy");
    wait_idle("before the reload");
    load_tables(1'b1);

    // Enable between chirps
    stream_stop = 1'b1;
    while (!stream_between || smp_valid)
      @(negedge clk);
    write_word(CTRL_OFFSET, 32'h1);
    expected_dropped += stream_dropped;
    progress($sformatf("%0d chirps dropped while disabled", stream_dropped));
    wait_cycles(100);
    send_record(2, RECORD_SAMPLES, 2, 1'b1, starts[2]);
    wait_in_flight_below(1);
    check_counters("after the reload");
  endtask

  // Pairing run
  task automatic run_pairing();
    ready_mode = READY_UNEVEN;
    prepare_case("updown");
    send_case(DROP_BY_DISABLE);
    check_counters("after case updown");
    @(negedge clk);
    pulse_core_reset(8, 1'b0);
    wait_cycles(4);
    prepare_case("pairs_drop");
    send_case(DROP_BY_DISABLE);
    check_counters("after case pairs_drop");
    @(negedge clk);
    pulse_core_reset(8, 1'b0);
    wait_cycles(4);
    prepare_case("pair_greedy");
    send_case(DROP_BY_DISABLE);
    check_counters("after case pair_greedy");
  endtask

  // Run the test named on the command line
  initial begin
    foreach (phasor_known[index])
      phasor_known[index] = 1'b0;
    foreach (correction_known[index])
      correction_known[index] = 1'b0;
    foreach (twiddle_known[index])
      twiddle_known[index] = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("mismatch_limit=%d", mismatch_limit))
      mismatch_limit = 1;
    start_run();
    case (test_name)
      "workload": begin
        watchdog_edges = 200000;
        run_workload();
      end
      "resets": run_resets();
      "idle_reset": run_idle_reset();
      "axi_reset": run_axi_reset();
      "axi": run_axi();
      "overrun": run_overrun();
      "backpressure": run_backpressure();
      "cases": begin
        watchdog_edges = 600000;
        run_cases();
      end
      "reload": run_reload();
      "pairing": run_pairing();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
