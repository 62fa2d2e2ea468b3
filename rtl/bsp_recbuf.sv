// Record buffer

module bsp_recbuf (
  input  logic             clk,
  input  logic             rst,

  output logic [1:0]       half_free,
  output logic             half_last,
  input  logic             fill_start,
  input  logic             fill_half,
  input  logic             fill_down,
  input  logic [5:0]       fill_seq,
  input  logic             fill_abandon,
  input  logic             abandon_half,
  input  logic             fill_done,
  input  logic             done_half,
  input  logic [15:0]      done_maxmag,
  input  logic             buffer_write,
  input  logic             buffer_write_next,
  input  logic             write_half,
  input  logic [7:0]       write_row,
  input  logic [3:0][31:0] write_data,

  output logic             rec_valid,
  output logic             rec_half,
  output logic             rec_down,
  output logic [5:0]       rec_seq,
  output logic [15:0]      rec_maxmag,
  input  logic             rec_take,
  input  logic             rec_free,
  input  logic             rec_free_half,

  input  logic             eng_rd_req,
  input  logic [3:0][8:0]  eng_rd_row,
  output logic             eng_rd_grant_next,
  output logic [3:0][31:0] eng_rd_data,

  output logic [1:0]       half_busy
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] ENGINE = 2'd3;

  logic [1:0][1:0]  half_state;
  logic [1:0]       half_down;
  logic [1:0][5:0]  half_seq;
  logic [1:0][15:0] half_maxmag;

  logic [1:0]       queue_count;
  logic             queue_head;
  logic             take;

  logic             bank_enable;
  logic [3:0][8:0]  bank_address;

  // Step each half through its states
  assign take = rec_take & rec_valid;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst) begin
        half_state[half] <= FREE;
      end else if (fill_start && fill_half == 1'(half)) begin
        half_state[half] <= FILLING;
      end else if (fill_abandon && abandon_half == 1'(half)) begin
        half_state[half] <= FREE;
      end else if (fill_done && done_half == 1'(half)) begin
        half_state[half] <= FULL;
      end else if (take && queue_head == 1'(half)) begin
        half_state[half] <= ENGINE;
      end else if (rec_free && rec_free_half == 1'(half)) begin
        half_state[half] <= FREE;
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_free[half] = half_state[half] == FREE;
      half_busy[half] = half_state[half] != FREE;
    end
  end

  // Remember the half taken last, so half 0 goes first after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      half_last <= 1'b1;
    end else if (fill_start) begin
      half_last <= fill_half;
    end
  end

  // Keep each record's fields with its half
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (fill_start && fill_half == 1'(half)) begin
        half_down[half] <= fill_down;
        half_seq[half] <= fill_seq;
      end
      if (fill_done && done_half == 1'(half)) begin
        half_maxmag[half] <= done_maxmag;
      end
    end
  end

  // Queue full halves, oldest first
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, fill_done} - {1'b0, take};
    end
  end

  // Move the head to the other half on a take, because a second entry is always the other half
  always_ff @(posedge clk) begin
    if (take) begin
      queue_head <= ~queue_head;
    end else if (queue_count == 2'd0) begin
      queue_head <= done_half;
    end
  end

  assign rec_valid = queue_count != 2'd0;
  assign rec_half = queue_head;
  assign rec_down = half_down[queue_head];
  assign rec_seq = half_seq[queue_head];
  assign rec_maxmag = half_maxmag[queue_head];

  // Give the de-ramp writes priority over engine reads
  // The grant goes out a cycle ahead, because the engine registers it before use.
  assign eng_rd_grant_next = ~buffer_write_next;
  assign bank_enable = buffer_write | eng_rd_req;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] = buffer_write ? {write_half, write_row} : eng_rd_row[bank];
    end
  end

  // Instantiate the banks
  bsp_sram_1p512 u_bank0 (
    .clk    (clk),
    .enable (bank_enable),
    .write  (buffer_write),
    .addr   (bank_address[0]),
    .wdata  (write_data[0]),
    .wmask  ({32{1'b1}}),
    .rdata  (eng_rd_data[0])
  );

  bsp_sram_1p512 u_bank1 (
    .clk    (clk),
    .enable (bank_enable),
    .write  (buffer_write),
    .addr   (bank_address[1]),
    .wdata  (write_data[1]),
    .wmask  ({32{1'b1}}),
    .rdata  (eng_rd_data[1])
  );

  bsp_sram_1p512 u_bank2 (
    .clk    (clk),
    .enable (bank_enable),
    .write  (buffer_write),
    .addr   (bank_address[2]),
    .wdata  (write_data[2]),
    .wmask  ({32{1'b1}}),
    .rdata  (eng_rd_data[2])
  );

  bsp_sram_1p512 u_bank3 (
    .clk    (clk),
    .enable (bank_enable),
    .write  (buffer_write),
    .addr   (bank_address[3]),
    .wdata  (write_data[3]),
    .wmask  ({32{1'b1}}),
    .rdata  (eng_rd_data[3])
  );

endmodule
