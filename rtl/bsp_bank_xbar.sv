// Working-bank crossbar

module bsp_bank_xbar (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0][31:0] bank_data,
  input  logic [3:0][31:0] record_data,
  input  logic [3:0][1:0]  route_bank,
  input  logic [3:0]       route_record,
  input  logic [3:0]       route_zero,
  output logic [3:0][31:0] operand,

  input  logic [3:0][31:0] result,
  input  logic [3:0]       write_valid,
  input  logic [3:0][3:0]  write_select,
  input  logic [3:0][8:0]  write_row,
  output logic [3:0]       bank_write,
  output logic [3:0][8:0]  bank_write_row,
  output logic [3:0][31:0] bank_write_data
);

  logic [3:0][31:0] select_data;

  // Route bank or record-buffer words to the lane operands
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (route_zero[index]) begin
        operand[index] = '0;
      end else if (route_record[index]) begin
        operand[index] = record_data[route_bank[index]];
      end else begin
        operand[index] = bank_data[route_bank[index]];
      end
    end
  end

  // Route lane results to their banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      select_data[bank] = '0;
      for (int index = 0; index < 4; index++) begin
        select_data[bank] = select_data[bank] | ({32{write_select[bank][index]}} & result[index]);
      end
    end
  end

  // Register the write port of every bank
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
    end else begin
      bank_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_row <= write_row;
    bank_write_data <= select_data;
  end

endmodule
