// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  // Shift clock, 25 MHz on both clock pins
  localparam real PERIOD = 40.0;

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Functional ports, held still
  logic        smp_valid;
  logic        smp_first;
  logic        smp_down;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        pk_ready;
  logic        pk_valid;
  logic        pk_last;
  logic [63:0] pk_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  katahdin_bsp u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_down      (smp_down),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_last       (pk_last),
    .pk_data       (pk_data),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer stimulus_file;
  integer response_file;
  integer cycles;
  integer reset_level;
  integer cycle;
  integer count;
  string  stimulus_path;
  string  response_path;
  logic [7:0] pattern;

  initial begin

    // Read the run's settings
    if (!$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("response=%s", response_path) ||
        !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("reset_level=%d", reset_level)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response, +cycles and +reset_level are required");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    response_file = $fopen(response_path, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus_path, response_path);
    end

    // Hold the functional inputs and the resets
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = reset_level[0];
    aresetn = reset_level[0];
    scan_en = 1'b1;
    scan_in = 8'd0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_down = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
    pk_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'd0;
    s_axi_rready = 1'b0;

    // Shift one bit per chain each cycle
    // The input changes at the falling edge, and the output is strobed 5 ns before the rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      count = $fscanf(stimulus_file, "%h\n", pattern);
      if (count != 1) begin
        $fatal(1, "scan_shift_tb: stimulus ends at cycle %0d", cycle);
      end
      scan_in = pattern;
      #(PERIOD / 2 - 5.0);
      $fdisplay(response_file, "%b", scan_out);
      #5.0;
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      aclk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
      end
    end

    $fclose(response_file);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
