// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  // Registers
  localparam logic [15:0] ID_OFFSET = 16'h0000;
  localparam logic [15:0] THRESHOLD_OFFSET = 16'h000C;
  localparam logic [31:0] ID_BASE = 32'h4B420001;
  localparam logic [31:0] ID_FINAL = 32'h4B420002;
  localparam logic [1:0] OKAY = 2'b00;

  // Run lengths
  localparam real PERIOD_NS = 8.695;
  localparam int IDLE_CYCLES = 40;
  localparam int SETTLE_CYCLES = 64;
  localparam int AXI_TIMEOUT = 200;
  localparam int CASES = 7;

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // Sample and peak streams
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic smp_down = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic pk_valid;
  logic pk_ready = 1'b1;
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

  // Generate the clocks
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;

      // Divide by two with aligned rising edges
      if (clk)
        aclk = ~aclk;
    end
  end

  // Count clk edges
  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Results by case
  string case_name [0:CASES - 1];
  int current_case = 0;
  bit armed = 1'b0;
  int checked_cycles [0:CASES - 1];
  int unknown_control [0:CASES - 1];
  string first_unknown [0:CASES - 1];
  int unknown_pk_data [0:CASES - 1];
  int unknown_rdata [0:CASES - 1];
  int unknown_scan_out [0:CASES - 1];
  string start_unknown = "";
  int access_failures = 0;
  string first_access_failure = "";

  // Note progress and failures
  function automatic void progress(input string text);
    $display("[edge %0d] %s: %s", edge_count, case_name[current_case], text);
  endfunction

  function automatic void access_failure(input string text);
    progress({"FAIL ", text});
    if (access_failures == 0)
      first_access_failure = {case_name[current_case], ": ", text};
    access_failures++;
  endfunction

  // Name the unknown control outputs
  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(pk_valid))
      names = {names, " pk_valid"};
    if ($isunknown(pk_last))
      names = {names, " pk_last"};
    if ($isunknown(s_axi_awready))
      names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))
      names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid))
      names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp))
      names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_arready))
      names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid))
      names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp))
      names = {names, " s_axi_rresp"};
    if ($isunknown(irq))
      names = {names, " irq"};
    return names;
  endfunction

  // Check every output in the middle of each clk cycle
  always @(negedge clk) begin
    string names;
    if (armed) begin
      checked_cycles[current_case]++;
      names = unknown_controls();
      if (names != "") begin
        if (unknown_control[current_case] == 0) begin
          first_unknown[current_case] = $sformatf("edge %0d:%s", edge_count, names);
          progress($sformatf("unknown control output after edge %0d:%s", edge_count, names));
        end
        unknown_control[current_case]++;
      end
      if ($isunknown(pk_data))
        unknown_pk_data[current_case]++;
      if ($isunknown(s_axi_rdata))
        unknown_rdata[current_case]++;
      if ($isunknown(scan_out))
        unknown_scan_out[current_case]++;
    end
  end

  // AXI time points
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

  // The AXI master in its own reset stops waiting
  bit axi_abort = 1'b0;
  bit access_taken = 1'b0;

  // Write with address and data together
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    bit address_taken;
    bit data_taken;
    int waited;
    address_taken = 1'b0;
    data_taken = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    waited = 0;
    wait_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;

    // Await both handshakes
    while (!(address_taken && data_taken) && !axi_abort && waited < AXI_TIMEOUT) begin
      wait_sample_point();
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_taken = 1'b1;
      access_taken = address_taken && data_taken;
      wait_drive_point();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      waited++;
    end

    // Await the response
    while (address_taken && data_taken && !answered && !axi_abort && waited < AXI_TIMEOUT) begin
      wait_sample_point();
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT)
      access_failure($sformatf("write to %04h timed out", address));
  endtask

  // Read one word
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    bit address_taken;
    int waited;
    address_taken = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    data = 'x;
    waited = 0;
    wait_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;

    // Await the handshake
    while (!address_taken && !axi_abort && waited < AXI_TIMEOUT) begin
      wait_sample_point();
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        address_taken = 1'b1;
      access_taken = address_taken;
      wait_drive_point();
      if (address_taken)
        s_axi_arvalid = 1'b0;
      waited++;
    end

    // Await the data
    while (address_taken && !answered && !axi_abort && waited < AXI_TIMEOUT) begin
      wait_sample_point();
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_rresp;
        data = s_axi_rdata;
      end
      waited++;
    end
    s_axi_arvalid = 1'b0;
    if (waited >= AXI_TIMEOUT)
      access_failure($sformatf("read of %04h timed out", address));
  endtask

  // Pulse the core reset
  task automatic pulse_core_reset(input int cycles);
    int low_edge;
    rst_n = 1'b0;
    low_edge = edge_count + 1;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    progress($sformatf("rst_n sampled low from edge %0d, high again at edge %0d", low_edge, edge_count + 1));
  endtask

  // Pulse the AXI reset from a drive point
  task automatic pulse_axi_reset(input int aclk_cycles);
    int low_edge;
    aresetn = 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    low_edge = aclk ? edge_count + 2 : edge_count + 1;
    repeat (2 * aclk_cycles)
      @(negedge clk);
    aresetn = 1'b1;
    progress($sformatf("aresetn sampled low from aclk edge %0d, high again at aclk edge %0d", low_edge,
                       aclk ? edge_count + 2 : edge_count + 1));
  endtask

  // Access the registers right after a reset
  int threshold_value = 32'h0000_05A0;

  task automatic check_access();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;

    // Read the identifier
    axi_read(ID_OFFSET, data, response, answered);
    if (!answered || response !== OKAY)
      access_failure($sformatf("ID read answered %b", response));
    else if (data !== ID_BASE && data !== ID_FINAL)
      access_failure($sformatf("ID reads %08h", data));
    else
      progress($sformatf("ID reads %08h, OKAY", data));

    // Write and read back THRESHOLD
    threshold_value++;
    axi_write(THRESHOLD_OFFSET, threshold_value, response, answered);
    if (!answered || response !== OKAY)
      access_failure($sformatf("THRESHOLD write answered %b", response));
    axi_read(THRESHOLD_OFFSET, data, response, answered);
    if (!answered || response !== OKAY)
      access_failure($sformatf("THRESHOLD read answered %b", response));
    else if (data !== threshold_value)
      access_failure($sformatf("THRESHOLD reads %08h, %08h written", data, threshold_value));
    else
      progress($sformatf("THRESHOLD written and read back as %08h, OKAY", data));
  endtask

  // Reset one domain during an access
  task automatic reset_during_access(input bit core_domain, input bit write);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    access_taken = 1'b0;
    fork
      begin
        if (write)
          axi_write(THRESHOLD_OFFSET, 32'h0000_0ABC, response, answered);
        else
          axi_read(THRESHOLD_OFFSET, data, response, answered);
      end
      begin

        // Reset at the drive point after the handshake, before any response
        wait (access_taken);
        @(negedge clk);
        progress($sformatf("%s handshake at edge %0d", kind, edge_count));
        if (core_domain)
          pulse_core_reset(1);
        else
          pulse_axi_reset(1);
      end
    join
    if (answered)
      progress($sformatf("the interrupted %s was answered %b", kind, response));
    else
      progress($sformatf("the interrupted %s was abandoned by the master", kind));
    axi_abort = 1'b0;
  endtask

  // Start the next case
  task automatic next_case(input string name);
    current_case++;
    case_name[current_case] = name;
    progress("start");
  endtask

  // Print the results and the verdict
  task automatic finish();
    int failed_cases;
    failed_cases = 0;
    $display("");
    $display("%-26s %7s %9s %9s %12s %9s  %s", "case", "cycles", "unknown", "pk_data", "s_axi_rdata",
             "scan_out", "first unknown control output");
    for (int index = 0; index < CASES; index++) begin
      $display("%-26s %7d %9d %9d %12d %9d  %s", case_name[index], checked_cycles[index],
               unknown_control[index], unknown_pk_data[index], unknown_rdata[index], unknown_scan_out[index],
               first_unknown[index]);
      if (unknown_control[index] != 0 || checked_cycles[index] == 0)
        failed_cases++;
    end
    $display("(cycles: clk cycles checked; other columns: cycles with any unknown bit; data outputs are reported only)");
    $display("");
    if (start_unknown == "")
      $display("BENCH FAIL: every control output was known before the first clock edge, so the run is not four-state");
    else if (failed_cases != 0)
      $display("BENCH FAIL: unknown control outputs in %0d of %0d cases, first in %s", failed_cases, CASES,
               first_unknown_case());
    else if (access_failures != 0)
      $display("BENCH FAIL: %0d register accesses failed, first in %s", access_failures, first_access_failure);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic string first_unknown_case();
    for (int index = 0; index < CASES; index++)
      if (unknown_control[index] != 0)
        return {case_name[index], " at ", first_unknown[index]};
    return "a case with no cycles checked";
  endfunction

  // Run the cases
  initial begin
    for (int index = 0; index < CASES; index++) begin
      checked_cycles[index] = 0;
      unknown_control[index] = 0;
      first_unknown[index] = "-";
      unknown_pk_data[index] = 0;
      unknown_rdata[index] = 0;
      unknown_scan_out[index] = 0;
    end

    // Confirm that the run starts unknown
    case_name[0] = "power-up, both resets";
    progress("start, every flop and SRAM word unknown");
    #1;
    start_unknown = unknown_controls();
    progress({"unknown before any clock edge:", start_unknown});

    // Hold both resets for one aclk cycle, so that each is sampled low exactly once and no
    // longer reset hides a register that needs it
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    progress($sformatf("rst_n and aresetn high again at edge %0d", edge_count + 1));

    // Check from the edge at which the core registers take their reset values
    while (edge_count < 4)
      @(negedge clk);
    armed = 1'b1;
    check_access();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    // Core reset alone after idle running
    next_case("rst_n alone, idle");
    repeat (IDLE_CYCLES)
      @(negedge clk);

    // Assert rst_n for an aclk edge here and between aclk edges in the access cases, so
    // that the AXI side sees the core reset in both phases
    wait_sample_point();
    pulse_core_reset(1);
    check_access();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    // AXI reset alone
    next_case("aresetn alone, idle");
    wait_drive_point();
    pulse_axi_reset(1);
    axi_abort = 1'b0;
    check_access();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    // Each reset in the middle of a register access
    next_case("rst_n during a write");
    reset_during_access(1'b1, 1'b1);
    check_access();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    next_case("rst_n during a read");
    reset_during_access(1'b1, 1'b0);
    check_access();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    next_case("aresetn during a write");
    reset_during_access(1'b0, 1'b1);
    check_access();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    next_case("aresetn during a read");
    reset_during_access(1'b0, 1'b0);
    check_access();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    armed = 1'b0;
    finish();
  end

endmodule
