// Correction and twiddle tables

module bsp_engine_tables (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       twiddle_read,
  input  logic [1:0][7:0]  twiddle_address,
  input  logic [1:0]       correction_read,
  input  logic [1:0][1:0]  correction_table,
  input  logic [1:0][8:0]  correction_row,
  output logic [1:0][31:0] twiddle_data,
  output logic [1:0][31:0] correction_data,

  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [1:0]       tbl_sel,
  input  logic [10:0]      tbl_index,
  input  logic [31:0]      tbl_wdata,
  input  logic [31:0]      tbl_wmask,
  output logic             tbl_done,
  output logic [31:0]      tbl_rdata
);

  localparam logic [1:0] SELECT_CORRECTION = 2'd1;
  localparam logic [1:0] SELECT_TWIDDLE = 2'd2;

  logic             bus_correction;
  logic             bus_twiddle;
  logic [3:0]       bus_slot;
  logic [1:0]       bus_table;
  logic [8:0]       bus_row;

  logic [1:0]       twiddle_enable;
  logic             twiddle_write;
  logic [1:0][7:0]  twiddle_row;
  logic [2:0]       correction_enable;
  logic             correction_write;
  logic [2:0][8:0]  correction_address;
  logic [31:0]      table_wdata;
  logic [31:0]      table_wmask;
  logic [2:0][31:0] correction_rdata;

  logic [1:0][1:0]  lane_table [1:3];
  logic [3:1]       answer;
  logic             answer_read [1:3];
  logic             answer_twiddle [1:3];
  logic [1:0]       answer_table [1:3];

  // Decode a table-bus access
  always_comb begin
    bus_correction = tbl_req && tbl_sel == SELECT_CORRECTION;
    bus_twiddle = tbl_req && tbl_sel == SELECT_TWIDDLE;
    bus_slot = {tbl_index[10:8], tbl_index[6]};
    case (bus_slot)
      4'd0, 4'd3, 4'd6, 4'd9: bus_table = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: bus_table = 2'd1;
      default: bus_table = 2'd2;
    endcase
    case (bus_slot)
      4'd0, 4'd1, 4'd2: bus_row = {2'd0, tbl_index[7], tbl_index[5:0]};
      4'd3, 4'd4, 4'd5: bus_row = {2'd1, tbl_index[7], tbl_index[5:0]};
      4'd6, 4'd7, 4'd8: bus_row = {2'd2, tbl_index[7], tbl_index[5:0]};
      default: bus_row = {2'd3, tbl_index[7], tbl_index[5:0]};
    endcase
  end

  // Register table addresses, bus first
  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_enable <= '0;
      correction_enable <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        twiddle_enable[lane] <= bus_twiddle | (~bus_correction & twiddle_read[lane]);
      end
      for (int index = 0; index < 3; index++) begin
        correction_enable[index] <= (bus_correction && bus_table == 2'(index))
                                    || (!bus_twiddle && correction_read[0] && correction_table[0] == 2'(index))
                                    || (!bus_twiddle && correction_read[1] && correction_table[1] == 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    twiddle_write <= tbl_write & bus_twiddle;
    correction_write <= tbl_write & bus_correction;
    table_wdata <= tbl_wdata;
    table_wmask <= tbl_wmask;
    for (int lane = 0; lane < 2; lane++) begin
      if (bus_twiddle) begin
        twiddle_row[lane] <= tbl_index[7:0];
      end else begin
        twiddle_row[lane] <= twiddle_address[lane];
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (bus_correction) begin
        correction_address[index] <= bus_row;
      end else if (correction_table[1] == 2'(index)) begin
        correction_address[index] <= correction_row[1];
      end else begin
        correction_address[index] <= correction_row[0];
      end
    end
  end

  // Place the macros
  bsp_sram_1p256 u_twiddle0 (
    .clk   (clk),
    .enable (twiddle_enable[0]),
    .write (twiddle_write),
    .addr  (twiddle_row[0]),
    .wdata (table_wdata),
    .wmask (table_wmask),
    .rdata (twiddle_data[0])
  );

  bsp_sram_1p256 u_twiddle1 (
    .clk   (clk),
    .enable (twiddle_enable[1]),
    .write (twiddle_write),
    .addr  (twiddle_row[1]),
    .wdata (table_wdata),
    .wmask (table_wmask),
    .rdata (twiddle_data[1])
  );

  bsp_sram_1p512 u_corr0 (
    .clk   (clk),
    .enable (correction_enable[0]),
    .write (correction_write),
    .addr  (correction_address[0]),
    .wdata (table_wdata),
    .wmask (table_wmask),
    .rdata (correction_rdata[0])
  );

  bsp_sram_1p512 u_corr1 (
    .clk   (clk),
    .enable (correction_enable[1]),
    .write (correction_write),
    .addr  (correction_address[1]),
    .wdata (table_wdata),
    .wmask (table_wmask),
    .rdata (correction_rdata[1])
  );

  bsp_sram_1p512 u_corr2 (
    .clk   (clk),
    .enable (correction_enable[2]),
    .write (correction_write),
    .addr  (correction_address[2]),
    .wdata (table_wdata),
    .wmask (table_wmask),
    .rdata (correction_rdata[2])
  );

  // Delay the correction choice of each lane to its data
  always_ff @(posedge clk) begin
    lane_table[1] <= correction_table;
    lane_table[2] <= lane_table[1];
    lane_table[3] <= lane_table[2];
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      correction_data[lane] = correction_rdata[lane_table[3][lane]];
    end
  end

  // Answer the table bus when its data arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      answer <= '0;
    end else begin
      answer <= {answer[2:1], bus_correction | bus_twiddle};
    end
  end

  always_ff @(posedge clk) begin
    answer_read[1] <= ~tbl_write;
    answer_twiddle[1] <= bus_twiddle;
    answer_table[1] <= bus_table;
    for (int index = 2; index <= 3; index++) begin
      answer_read[index] <= answer_read[index - 1];
      answer_twiddle[index] <= answer_twiddle[index - 1];
      answer_table[index] <= answer_table[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_done <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_done <= answer[3];
      tbl_rdata <= '0;
      if (answer[3] && answer_read[3]) begin
        if (answer_twiddle[3]) begin
          tbl_rdata <= twiddle_data[0];
        end else begin
          tbl_rdata <= correction_rdata[answer_table[3]];
        end
      end
    end
  end

endmodule
