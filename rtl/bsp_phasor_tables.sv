// Phasor tables

module bsp_phasor_tables (
  input  logic        clk,
  input  logic        rst,

  input  logic        read,
  input  logic [9:0]  read_index,
  output logic [31:0] read_data,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_sel,
  input  logic [10:0] tbl_index,
  input  logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_wmask,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata
);

  logic        request;
  logic        access;
  logic        access_write;
  logic [9:0]  access_index;
  logic [31:0] access_wdata;
  logic [31:0] access_wmask;
  logic        access_wait;

  logic        table_enable;
  logic        table_write;
  logic [9:0]  table_index;
  logic [1:0]  bank_enable;
  logic [31:0] rdata_even;
  logic [31:0] rdata_odd;
  logic        odd_delayed;
  logic        odd_selected;

  // Register a table bus request
  assign request = tbl_req & (tbl_sel == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      access_wait <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      access <= request;
      access_wait <= access;
      tbl_done <= access_wait;
    end
  end

  // Capture the fields every cycle, since they are used only in the cycle after the request
  always_ff @(posedge clk) begin
    access_write <= tbl_write;
    access_index <= tbl_index[9:0];
    access_wdata <= tbl_wdata;
    access_wmask <= tbl_wmask;
  end

  // Select the table bus or the de-ramp read
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(access && read))
        else $error("bsp_phasor_tables: table access met a de-ramp read of entry %0d", read_index);
    end
  end

  assign table_enable = access | read;
  assign table_write = access & access_write;
  assign table_index = access ? access_index : read_index;
  assign bank_enable[0] = table_enable & ~table_index[0];
  assign bank_enable[1] = table_enable & table_index[0];

  // Instantiate even and odd entries
  bsp_sram_1p512 u_table0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (table_write),
    .addr   (table_index[9:1]),
    .wdata  (access_wdata),
    .wmask  (access_wmask),
    .rdata  (rdata_even)
  );

  bsp_sram_1p512 u_table1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (table_write),
    .addr   (table_index[9:1]),
    .wdata  (access_wdata),
    .wmask  (access_wmask),
    .rdata  (rdata_odd)
  );

  // Follow the table choice to the read data
  always_ff @(posedge clk) begin
    odd_delayed <= table_index[0];
    odd_selected <= odd_delayed;
  end

  assign read_data = odd_selected ? rdata_odd : rdata_even;
  assign tbl_rdata = read_data;

endmodule
