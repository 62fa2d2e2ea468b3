// Reset registers

module bsp_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk,
  input  logic aresetn,
  output logic core_rst,
  output logic core_rst_pending,
  output logic axi_rst
);

  logic rst_q1;
  logic rst_q2;
  logic rst_q3;
  logic aresetn_q;

  // Register and delay the core reset
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    rst_q3 <= rst_q2;
  end

  assign core_rst = ~rst_q3;

  // Warn the AXI side two cycles before the core enters reset, so that its registered
  // readies are already low when the core starts to reset.
  assign core_rst_pending = ~(rst_q1 & rst_q2 & rst_q3);

  // Register the AXI reset
  always_ff @(posedge aclk) begin
    aresetn_q <= aresetn;
  end

  assign axi_rst = ~aresetn_q;

endmodule
