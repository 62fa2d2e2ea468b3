// FFT engine

module bsp_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             rec_valid,
  input  logic             rec_half,
  input  logic             rec_down,
  input  logic [5:0]       rec_seq,
  input  logic [15:0]      rec_maxmag,
  output logic             rec_take,
  output logic             rec_free,
  output logic             rec_free_half,

  output logic             eng_rd_req,
  output logic [3:0][8:0]  eng_rd_row,
  input  logic             eng_rd_grant_next,
  input  logic [3:0][31:0] eng_rd_data,

  input  logic             peak_ready,
  output logic             bins_valid,
  output logic [3:0][31:0] bins_data,
  output logic             bins_first,
  output logic             bins_last,
  output logic [5:0]       bins_exp,
  output logic [5:0]       bins_seq,
  output logic             bins_down,

  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [1:0]       tbl_sel,
  input  logic [10:0]      tbl_index,
  input  logic [31:0]      tbl_wdata,
  input  logic [31:0]      tbl_wmask,
  output logic             tbl_done,
  output logic [31:0]      tbl_rdata,

  output logic             engine_busy
);

  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_read_row;
  logic [3:0][31:0] bank_data;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_write_row;
  logic [3:0][31:0] bank_write_data;

  logic [3:0][1:0]  route_bank;
  logic [3:0]       route_record;
  logic [3:0]       route_zero;
  logic [3:0][31:0] operand;

  logic             lane_valid;
  logic [1:0]       lane_mode;
  logic [3:0][4:0]  lane_align;
  logic             lane_correction;
  logic [1:0]       lane_swap;
  logic             lane_conjugate;
  logic [1:0]       lane_shift;

  logic [1:0]       twiddle_read;
  logic [1:0][7:0]  twiddle_address;
  logic [1:0]       correction_read;
  logic [1:0][1:0]  correction_table;
  logic [1:0][8:0]  correction_row;
  logic [1:0][31:0] twiddle_data;
  logic [1:0][31:0] correction_data;

  logic [3:0][31:0] result;
  logic [3:0]       large_low;
  logic [3:0]       large_high;
  logic [3:0]       full_scale;

  logic [3:0]       write_valid;
  logic [3:0][3:0]  write_select;
  logic [3:0][8:0]  write_row;
  logic             bins_load;

  // Sequence slots and shifts
  bsp_sequencer u_sequencer (
    .clk                    (clk),
    .rst                    (rst),
    .rec_valid              (rec_valid),
    .rec_half               (rec_half),
    .rec_down               (rec_down),
    .rec_seq                (rec_seq),
    .rec_maxmag             (rec_maxmag),
    .rec_take               (rec_take),
    .rec_free               (rec_free),
    .rec_free_half          (rec_free_half),
    .eng_rd_req             (eng_rd_req),
    .eng_rd_row             (eng_rd_row),
    .eng_rd_grant_next      (eng_rd_grant_next),
    .peak_ready             (peak_ready),
    .engine_busy            (engine_busy),
    .bank_read              (bank_read),
    .bank_read_row          (bank_read_row),
    .route_bank             (route_bank),
    .route_record           (route_record),
    .route_zero             (route_zero),
    .lane_valid             (lane_valid),
    .lane_mode              (lane_mode),
    .lane_align             (lane_align),
    .lane_correction        (lane_correction),
    .lane_swap              (lane_swap),
    .lane_conjugate         (lane_conjugate),
    .lane_shift             (lane_shift),
    .twiddle_read           (twiddle_read),
    .twiddle_address        (twiddle_address),
    .correction_read        (correction_read),
    .correction_table       (correction_table),
    .correction_row         (correction_row),
    .large_low              (large_low),
    .large_high             (large_high),
    .full_scale             (full_scale),
    .write_valid            (write_valid),
    .write_select           (write_select),
    .write_row              (write_row),
    .bins_load              (bins_load),
    .bins_valid             (bins_valid),
    .bins_first             (bins_first),
    .bins_last              (bins_last),
    .bins_exp               (bins_exp),
    .bins_seq               (bins_seq),
    .bins_down              (bins_down)
  );

  // Route operands and results
  bsp_bank_xbar u_xbar (
    .clk             (clk),
    .rst             (rst),
    .bank_data       (bank_data),
    .record_data     (eng_rd_data),
    .route_bank      (route_bank),
    .route_record    (route_record),
    .route_zero      (route_zero),
    .operand         (operand),
    .result          (result),
    .write_valid     (write_valid),
    .write_select    (write_select),
    .write_row       (write_row),
    .bank_write      (bank_write),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data)
  );

  // Place the working banks
  bsp_sram_2p512 u_bank0 (
    .clk        (clk),
    .rst        (rst),
    .read       (bank_read[0]),
    .read_addr  (bank_read_row[0]),
    .rdata      (bank_data[0]),
    .write      (bank_write[0]),
    .write_addr (bank_write_row[0]),
    .wdata      (bank_write_data[0])
  );

  bsp_sram_2p512 u_bank1 (
    .clk        (clk),
    .rst        (rst),
    .read       (bank_read[1]),
    .read_addr  (bank_read_row[1]),
    .rdata      (bank_data[1]),
    .write      (bank_write[1]),
    .write_addr (bank_write_row[1]),
    .wdata      (bank_write_data[1])
  );

  bsp_sram_2p512 u_bank2 (
    .clk        (clk),
    .rst        (rst),
    .read       (bank_read[2]),
    .read_addr  (bank_read_row[2]),
    .rdata      (bank_data[2]),
    .write      (bank_write[2]),
    .write_addr (bank_write_row[2]),
    .wdata      (bank_write_data[2])
  );

  bsp_sram_2p512 u_bank3 (
    .clk        (clk),
    .rst        (rst),
    .read       (bank_read[3]),
    .read_addr  (bank_read_row[3]),
    .rdata      (bank_data[3]),
    .write      (bank_write[3]),
    .write_addr (bank_write_row[3]),
    .wdata      (bank_write_data[3])
  );

  // Run two butterfly lanes
  bsp_lane u_lane0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (lane_valid),
    .in_top          (operand[0]),
    .in_bottom       (operand[1]),
    .in_mode         (lane_mode),
    .in_align_top    (lane_align[0]),
    .in_align_bottom (lane_align[1]),
    .in_correction   (lane_correction),
    .in_swap         (lane_swap[0]),
    .in_conjugate    (lane_conjugate),
    .twiddle_data    (twiddle_data[0]),
    .correction_data (correction_data[0]),
    .shift           (lane_shift),
    .out_top         (result[0]),
    .out_bottom      (result[1]),
    .large_low       (large_low[1:0]),
    .large_high      (large_high[1:0]),
    .full_scale      (full_scale[1:0])
  );

  bsp_lane u_lane1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (lane_valid),
    .in_top          (operand[2]),
    .in_bottom       (operand[3]),
    .in_mode         (lane_mode),
    .in_align_top    (lane_align[2]),
    .in_align_bottom (lane_align[3]),
    .in_correction   (lane_correction),
    .in_swap         (lane_swap[1]),
    .in_conjugate    (lane_conjugate),
    .twiddle_data    (twiddle_data[1]),
    .correction_data (correction_data[1]),
    .shift           (lane_shift),
    .out_top         (result[2]),
    .out_bottom      (result[3]),
    .large_low       (large_low[3:2]),
    .large_high      (large_high[3:2]),
    .full_scale      (full_scale[3:2])
  );

  // Hold twiddle and correction tables
  bsp_engine_tables u_tables (
    .clk              (clk),
    .rst              (rst),
    .twiddle_read     (twiddle_read),
    .twiddle_address  (twiddle_address),
    .correction_read  (correction_read),
    .correction_table (correction_table),
    .correction_row   (correction_row),
    .twiddle_data     (twiddle_data),
    .correction_data  (correction_data),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_wmask        (tbl_wmask),
    .tbl_done         (tbl_done),
    .tbl_rdata        (tbl_rdata)
  );

  // Register bins for the peak unit: k, k+1, k+512, k+513
  always_ff @(posedge clk) begin
    if (bins_load) begin
      bins_data <= {result[3], result[1], result[2], result[0]};
    end
  end

endmodule
