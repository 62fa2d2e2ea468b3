// KATAHDIN-BSP top level

module katahdin_bsp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_down,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  output logic        pk_valid,
  input  logic        pk_ready,
  output logic        pk_last,
  output logic [63:0] pk_data,

  input  logic        aclk,
  input  logic        aresetn,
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

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst;
  logic core_rst_pending;
  logic axi_rst;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_valid;
  logic [1:0]  rsp_resp;
  logic [31:0] rsp_rdata;
  logic        req_active;
  logic        irq_level;

  logic        enable;
  logic [11:0] threshold;
  logic        deramp_busy;
  logic        engine_busy;
  logic        peak_busy;
  logic [1:0]  half_busy;
  logic        evt_dropped;
  logic        evt_short;
  logic        evt_stray;
  logic        evt_list_done;

  logic        tbl_req;
  logic        tbl_write;
  logic [1:0]  tbl_sel;
  logic [10:0] tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_wmask;
  logic        phasor_tbl_done;
  logic [31:0] phasor_tbl_rdata;
  logic        engine_tbl_done;
  logic [31:0] engine_tbl_rdata;

  logic        phasor_read;
  logic [9:0]  phasor_index;
  logic [31:0] phasor_data;

  logic [1:0]       half_free;
  logic             half_last;
  logic             fill_start;
  logic             fill_half;
  logic             fill_down;
  logic [5:0]       fill_seq;
  logic             fill_abandon;
  logic             abandon_half;
  logic             fill_done;
  logic             done_half;
  logic [15:0]      done_maxmag;
  logic             buffer_write;
  logic             buffer_write_next;
  logic             write_half;
  logic [7:0]       write_row;
  logic [3:0][31:0] write_data;

  logic             rec_valid;
  logic             rec_half;
  logic             rec_down;
  logic [5:0]       rec_seq;
  logic [15:0]      rec_maxmag;
  logic             rec_take;
  logic             rec_free;
  logic             rec_free_half;
  logic             eng_rd_req;
  logic [3:0][8:0]  eng_rd_row;
  logic             eng_rd_grant_next;
  logic [3:0][31:0] eng_rd_data;

  logic             peak_ready;
  logic             bins_valid;
  logic [3:0][31:0] bins_data;
  logic             bins_first;
  logic             bins_last;
  logic [5:0]       bins_exp;
  logic [5:0]       bins_seq;
  logic             bins_down;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 8'd0;

  // Register both resets
  bsp_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .core_rst         (core_rst),
    .core_rst_pending (core_rst_pending),
    .axi_rst          (axi_rst)
  );

  // Bridge the AXI port to the core
  bsp_axi_slave u_axi (
    .aclk             (aclk),
    .axi_rst          (axi_rst),
    .core_rst_pending (core_rst_pending),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .rsp_valid        (rsp_valid),
    .rsp_resp         (rsp_resp),
    .rsp_rdata        (rsp_rdata),
    .req_active       (req_active),
    .irq_level        (irq_level)
  );

  // Hold the registers and reach the tables
  bsp_regfile u_regfile (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .rsp_valid        (rsp_valid),
    .rsp_resp         (rsp_resp),
    .rsp_rdata        (rsp_rdata),
    .req_active       (req_active),
    .irq_level        (irq_level),
    .enable           (enable),
    .threshold        (threshold),
    .deramp_busy      (deramp_busy),
    .engine_busy      (engine_busy),
    .peak_busy        (peak_busy),
    .half_busy        (half_busy),
    .evt_dropped      (evt_dropped),
    .evt_short        (evt_short),
    .evt_stray        (evt_stray),
    .evt_list_done    (evt_list_done),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_wmask        (tbl_wmask),
    .phasor_tbl_done  (phasor_tbl_done),
    .phasor_tbl_rdata (phasor_tbl_rdata),
    .engine_tbl_done  (engine_tbl_done),
    .engine_tbl_rdata (engine_tbl_rdata)
  );

  // Store the phasors
  bsp_phasor_tables u_phasor (
    .clk        (clk),
    .rst        (core_rst),
    .read       (phasor_read),
    .read_index (phasor_index),
    .read_data  (phasor_data),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_sel    (tbl_sel),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_wmask  (tbl_wmask),
    .tbl_done   (phasor_tbl_done),
    .tbl_rdata  (phasor_tbl_rdata)
  );

  // Remove the sweep phase
  bsp_deramp u_deramp (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_down     (smp_down),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .enable       (enable),
    .phasor_read  (phasor_read),
    .phasor_index (phasor_index),
    .phasor_data  (phasor_data),
    .half_free    (half_free),
    .half_last    (half_last),
    .fill_start   (fill_start),
    .fill_half    (fill_half),
    .fill_down    (fill_down),
    .fill_seq     (fill_seq),
    .fill_abandon (fill_abandon),
    .abandon_half (abandon_half),
    .fill_done    (fill_done),
    .done_half    (done_half),
    .done_maxmag  (done_maxmag),
    .buffer_write (buffer_write),
    .buffer_write_next (buffer_write_next),
    .write_half   (write_half),
    .write_row    (write_row),
    .write_data   (write_data),
    .evt_dropped  (evt_dropped),
    .evt_short    (evt_short),
    .evt_stray    (evt_stray),
    .deramp_busy  (deramp_busy)
  );

  // Buffer two records
  bsp_recbuf u_recbuf (
    .clk           (clk),
    .rst           (core_rst),
    .half_free     (half_free),
    .half_last     (half_last),
    .fill_start    (fill_start),
    .fill_half     (fill_half),
    .fill_down     (fill_down),
    .fill_seq      (fill_seq),
    .fill_abandon  (fill_abandon),
    .abandon_half  (abandon_half),
    .fill_done     (fill_done),
    .done_half     (done_half),
    .done_maxmag   (done_maxmag),
    .buffer_write  (buffer_write),
    .buffer_write_next (buffer_write_next),
    .write_half    (write_half),
    .write_row     (write_row),
    .write_data    (write_data),
    .rec_valid     (rec_valid),
    .rec_half      (rec_half),
    .rec_down      (rec_down),
    .rec_seq       (rec_seq),
    .rec_maxmag    (rec_maxmag),
    .rec_take      (rec_take),
    .rec_free      (rec_free),
    .rec_free_half (rec_free_half),
    .eng_rd_req    (eng_rd_req),
    .eng_rd_row    (eng_rd_row),
    .eng_rd_grant_next (eng_rd_grant_next),
    .eng_rd_data   (eng_rd_data),
    .half_busy     (half_busy)
  );

  // Filter and transform each record
  bsp_engine u_engine (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_half      (rec_half),
    .rec_down      (rec_down),
    .rec_seq       (rec_seq),
    .rec_maxmag    (rec_maxmag),
    .rec_take      (rec_take),
    .rec_free      (rec_free),
    .rec_free_half (rec_free_half),
    .eng_rd_req    (eng_rd_req),
    .eng_rd_row    (eng_rd_row),
    .eng_rd_grant_next (eng_rd_grant_next),
    .eng_rd_data   (eng_rd_data),
    .peak_ready    (peak_ready),
    .bins_valid    (bins_valid),
    .bins_data     (bins_data),
    .bins_first    (bins_first),
    .bins_last     (bins_last),
    .bins_exp      (bins_exp),
    .bins_seq      (bins_seq),
    .bins_down     (bins_down),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_wmask     (tbl_wmask),
    .tbl_done      (engine_tbl_done),
    .tbl_rdata     (engine_tbl_rdata),
    .engine_busy   (engine_busy)
  );

  // Find and send the peaks
  bsp_peak u_peak (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .threshold     (threshold),
    .peak_ready    (peak_ready),
    .bins_valid    (bins_valid),
    .bins_data     (bins_data),
    .bins_first    (bins_first),
    .bins_last     (bins_last),
    .bins_exp      (bins_exp),
    .bins_seq      (bins_seq),
    .bins_down     (bins_down),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_last       (pk_last),
    .pk_data       (pk_data),
    .peak_busy     (peak_busy),
    .evt_list_done (evt_list_done)
  );

endmodule
