// Register file

module bsp_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        rsp_valid,
  output logic [1:0]  rsp_resp,
  output logic [31:0] rsp_rdata,
  output logic        req_active,
  output logic        irq_level,

  output logic        enable,
  output logic [11:0] threshold,
  input  logic        deramp_busy,
  input  logic        engine_busy,
  input  logic        peak_busy,
  input  logic [1:0]  half_busy,
  input  logic        evt_dropped,
  input  logic        evt_short,
  input  logic        evt_stray,
  input  logic        evt_list_done,

  output logic        tbl_req,
  output logic        tbl_write,
  output logic [1:0]  tbl_sel,
  output logic [10:0] tbl_index,
  output logic [31:0] tbl_wdata,
  output logic [31:0] tbl_wmask,
  input  logic        phasor_tbl_done,
  input  logic [31:0] phasor_tbl_rdata,
  input  logic        engine_tbl_done,
  input  logic [31:0] engine_tbl_rdata
);

`ifdef BSP_FINAL
  localparam logic [31:0] REVISION_ID = 32'h4B42_0002;
`else
  localparam logic [31:0] REVISION_ID = 32'h4B42_0001;
`endif

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_TABLE = 2'd1;
  localparam logic [1:0] STATE_RESPOND = 2'd2;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_THRESHOLD = 4'd3;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd4;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd5;
  localparam logic [3:0] REG_RECORDS = 4'd6;
  localparam logic [3:0] REG_DROPPED = 4'd7;
  localparam logic [3:0] REG_SHORT = 4'd8;
  localparam logic [3:0] REG_STRAY = 4'd9;

  logic        gated_clk;
  logic        gate_enable;
  logic [1:0]  state;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] count_records;
  logic [15:0] count_dropped;
  logic [15:0] count_short;
  logic [15:0] count_stray;
  logic [3:0]  tbl_strobe;

  logic        commit;
  logic [3:0]  register_index;
  logic        register_hit;
  logic        phasor_hit;
  logic        correction_hit;
  logic        twiddle_hit;
  logic        table_hit;
  logic        idle;
  logic        table_allowed;
  logic        register_write;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_set;
  logic [5:0]  status;
  logic [31:0] register_rdata;
  logic        table_done;
  logic [31:0] table_rdata;

  // Gate the clock while nothing happens
  assign gate_enable = rst | req_valid | req_active | evt_dropped | evt_short | evt_stray | evt_list_done;

  bsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Decode the address
  assign register_index = req_addr[5:2];
  assign register_hit = (req_addr[15:6] == 10'd0) & (register_index <= REG_STRAY);
  assign phasor_hit = req_addr[15:12] == 4'h1;
  assign correction_hit = (req_addr[15:13] == 3'b001) & (req_addr[12:11] != 2'b11);
  assign twiddle_hit = req_addr[15:10] == 6'b010000;
  assign table_hit = phasor_hit | correction_hit | twiddle_hit;

  // Allow table access only while disabled and idle
  assign idle = ~deramp_busy & ~engine_busy & ~peak_busy & ~(|half_busy);
  assign table_allowed = ~enable & idle;

  // Commit an access
  assign commit = req_valid & (state == STATE_IDLE);
  assign register_write = commit & req_write & register_hit;

  // Collect the interrupt bits
  assign irq_set[0] = evt_list_done;
  assign irq_set[1] = evt_dropped | evt_short | evt_stray;
  assign irq_clear = (register_write & (register_index == REG_IRQ_STATUS) & req_wstrb[0]) ? req_wdata[1:0] : 2'b00;
  assign irq_level = |(irq_status & irq_enable);

  // Build the status word
  assign status[0] = idle;
  assign status[1] = deramp_busy;
  assign status[2] = engine_busy;
  assign status[3] = peak_busy;
  assign status[5:4] = half_busy;

  // Select the register read data
  always_comb begin
    case (register_index)
      REG_ID:         register_rdata = REVISION_ID;
      REG_CTRL:       register_rdata = {31'd0, enable};
      REG_STATUS:     register_rdata = {26'd0, status};
      REG_THRESHOLD:  register_rdata = {20'd0, threshold};
      REG_IRQ_STATUS: register_rdata = {30'd0, irq_status};
      REG_IRQ_ENABLE: register_rdata = {30'd0, irq_enable};
      REG_RECORDS:    register_rdata = {16'd0, count_records};
      REG_DROPPED:    register_rdata = {16'd0, count_dropped};
      REG_SHORT:      register_rdata = {16'd0, count_short};
      REG_STRAY:      register_rdata = {16'd0, count_stray};
      default:        register_rdata = 32'd0;
    endcase
  end

  // Write the control registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      enable <= 1'b0;
      threshold <= 12'h040;
      irq_enable <= 2'b00;
    end else if (register_write) begin
      if (register_index == REG_CTRL && req_wstrb[0]) begin
        enable <= req_wdata[0];
      end
      if (register_index == REG_THRESHOLD && req_wstrb[0]) begin
        threshold[7:0] <= req_wdata[7:0];
      end
      if (register_index == REG_THRESHOLD && req_wstrb[1]) begin
        threshold[11:8] <= req_wdata[11:8];
      end
      if (register_index == REG_IRQ_ENABLE && req_wstrb[0]) begin
        irq_enable <= req_wdata[1:0];
      end
    end
  end

  // Set and clear the interrupt status, the set winning
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      irq_status <= 2'b00;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // Count the events
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_records <= 16'd0;
      count_dropped <= 16'd0;
      count_short <= 16'd0;
      count_stray <= 16'd0;
    end else begin
      count_records <= count_records + {15'd0, evt_list_done};
      count_dropped <= count_dropped + {15'd0, evt_dropped};
      count_short <= count_short + {15'd0, evt_short};
      count_stray <= count_stray + {15'd0, evt_stray};
    end
  end

  // Pick the answer of the addressed table owner
  assign table_done = (tbl_sel == 2'd0) ? phasor_tbl_done : engine_tbl_done;
  assign table_rdata = (tbl_sel == 2'd0) ? phasor_tbl_rdata : engine_tbl_rdata;

  // Step the access state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (commit && table_hit && table_allowed) begin
            state <= STATE_TABLE;
          end else if (commit) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_TABLE: begin
          if (table_done) begin
            state <= STATE_RESPOND;
          end
        end
        default: begin
          if (!req_valid) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign rsp_valid = state == STATE_RESPOND;
  assign req_active = state != STATE_IDLE;

  // Form the response
  always_ff @(posedge gated_clk) begin
    if (commit && register_hit) begin
      rsp_resp <= OKAY;
      rsp_rdata <= register_rdata;
    end else if (commit && table_hit) begin
      rsp_resp <= table_allowed ? OKAY : SLVERR;
      rsp_rdata <= 32'd0;
    end else if (commit) begin
      rsp_resp <= DECERR;
      rsp_rdata <= 32'd0;
    end else if (state == STATE_TABLE && table_done && !tbl_write) begin
      rsp_rdata <= table_rdata;
    end
  end

  // Issue the table request
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= commit & table_hit & table_allowed;
    end
  end

  // Hold the table request fields
  always_ff @(posedge gated_clk) begin
    if (commit && table_hit) begin
      tbl_write <= req_write;
      tbl_wdata <= req_wdata;
      tbl_strobe <= req_wstrb;
      if (phasor_hit) begin
        tbl_sel <= 2'd0;
        tbl_index <= {1'b0, req_addr[11:2]};
      end else if (correction_hit) begin
        tbl_sel <= 2'd1;
        tbl_index <= req_addr[12:2];
      end else begin
        tbl_sel <= 2'd2;
        tbl_index <= {3'b000, req_addr[9:2]};
      end
    end
  end

  // Expand the byte strobes
  assign tbl_wmask = {{8{tbl_strobe[3]}}, {8{tbl_strobe[2]}}, {8{tbl_strobe[1]}}, {8{tbl_strobe[0]}}};

endmodule
