// AXI4-Lite slave

module bsp_axi_slave (
  input  logic        aclk,
  input  logic        axi_rst,
  input  logic        core_rst_pending,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_resp,
  input  logic [31:0] rsp_rdata,
  input  logic        req_active,
  input  logic        irq_level
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:0] aw_addr;
  logic [15:0] ar_addr;
  logic        core_wait;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;
  logic aw_have;
  logic w_have;
  logic ar_have;
  logic write_waiting;
  logic read_waiting;
  logic channel_free;
  logic response_taken;
  logic write_dispatch;
  logic read_dispatch;
  logic write_abort;
  logic read_abort;
  logic write_answer;
  logic read_answer;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic rvalid_next;
  logic read_open_next;
  logic core_wait_next;
  logic ready_allowed;
  logic awready_held;
  logic wready_held;
  logic arready_held;

  // Detect handshakes
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_take = s_axi_bvalid & s_axi_bready;
  assign r_take = s_axi_rvalid & s_axi_rready;

  // Track accepted accesses
  assign aw_have = aw_full | aw_take;
  assign w_have = w_full | w_take;
  assign ar_have = ar_full | ar_take;
  assign write_waiting = aw_have & w_have & ~(req_valid & req_write) & ~s_axi_bvalid;
  assign read_waiting = ar_have & ~(req_valid & ~req_write) & ~s_axi_rvalid;

  // Send one access at a time, the write first
  assign channel_free = ~req_valid & ~req_active & ~core_rst_pending;
  assign write_dispatch = channel_free & write_waiting;
  assign read_dispatch = channel_free & read_waiting & ~write_waiting;

  // Take the core response
  assign response_taken = req_valid & rsp_valid & ~core_rst_pending;
  assign write_answer = response_taken & req_write;
  assign read_answer = response_taken & ~req_write;

  // Answer held accesses while the core goes into reset
  assign write_abort = core_rst_pending & aw_have & w_have & ~s_axi_bvalid;
  assign read_abort = core_rst_pending & ar_have & ~s_axi_rvalid;

  // Look ahead at the held state
  assign aw_full_next = aw_have & ~b_take;
  assign w_full_next = w_have & ~b_take;
  assign ar_full_next = ar_have & ~r_take;
  assign rvalid_next = read_abort | read_answer | (s_axi_rvalid & ~r_take);
  assign read_open_next = ar_full_next & ~rvalid_next;
  assign core_wait_next = core_wait & req_active;

  // Keep the readies low while the core is in reset or still busy with an access from
  // before an AXI reset. Write readies also stay low while a read is open, so that a
  // write is never held behind a read.
  assign ready_allowed = ~core_rst_pending & ~core_wait_next;

  // Hold the address and data channels
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  // Capture addresses and write data
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Drive the readies
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      awready_held <= 1'b0;
      wready_held <= 1'b0;
      arready_held <= 1'b0;
    end else begin
      awready_held <= ready_allowed & ~aw_full_next & ~read_open_next;
      wready_held <= ready_allowed & ~w_full_next & ~read_open_next;
      arready_held <= ready_allowed & ~ar_full_next;
    end
  end

  // Drop the readies in the cycle that the registered AXI reset asserts, because the held
  // readies only fall one edge later, and a handshake at that edge would be lost in the reset.
  assign s_axi_awready = awready_held & ~axi_rst;
  assign s_axi_wready = wready_held & ~axi_rst;
  assign s_axi_arready = arready_held & ~axi_rst;

  // Drive the request channel
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      req_valid <= 1'b0;
    end else if (core_rst_pending | response_taken) begin
      req_valid <= 1'b0;
    end else if (write_dispatch | read_dispatch) begin
      req_valid <= 1'b1;
    end
  end

  // Select the request address
  always_ff @(posedge aclk) begin
    if (write_dispatch) begin
      req_write <= 1'b1;
      req_addr <= aw_full ? aw_addr : s_axi_awaddr;
    end else if (read_dispatch) begin
      req_write <= 1'b0;
      req_addr <= ar_full ? ar_addr : s_axi_araddr;
    end
  end

  // Wait for an access from before an AXI reset
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      core_wait <= 1'b1;
    end else begin
      core_wait <= core_wait_next;
    end
  end

  // Drive the write response
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else if (write_abort) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= SLVERR;
    end else if (write_answer) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= rsp_resp;
    end else if (b_take) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Drive the read response
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= 32'd0;
    end else if (read_abort) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= 32'd0;
    end else if (read_answer) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= rsp_resp;
      s_axi_rdata <= rsp_rdata;
    end else if (r_take) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Register the interrupt
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
