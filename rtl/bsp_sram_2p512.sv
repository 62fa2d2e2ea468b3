// Two-port 512x32 SRAM wrapper

module bsp_sram_2p512 (
  input  logic        clk,
  input  logic        rst,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata
);

  logic [31:0] dout;

  // Use port A for reads and port B for writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Register the read data at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // Check that the schedule never reads and writes one row together
  // The check waits for reset, since the engine's registers start at random values.
  always_ff @(posedge clk) begin
    assert (rst || !(read && write && read_addr == write_addr))
      else $error("bsp_sram_2p512: read and write of row %0d in one cycle", read_addr);
  end

endmodule
