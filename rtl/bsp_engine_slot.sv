// Engine slot positions

module bsp_engine_slot (
  input  logic            range_mode,
  input  logic [3:0]      stage,
  input  logic [7:0]      slot,
  output logic [3:0][9:0] position,
  output logic [1:0][8:0] twiddle
);

  logic [3:0] butterfly_bit;
  logic [3:0] pair_bit;
  logic [3:0] lower_bit;
  logic [3:0] upper_bit;
  logic [9:0] lower_mask;
  logic [9:0] upper_mask;
  logic [9:0] spread;
  logic [9:0] base;
  logic [9:0] span;
  logic [9:0] partner;
  logic [9:0] twiddle_mask;

  // Choose butterfly and lane pair bits. The last inverse stage pairs p with p+2,
  // because adjacent pairs collide on the range-vector banks.
  always_comb begin
    if (range_mode) begin
      butterfly_bit = stage;
      if (stage == 4'd0 || stage == 4'd1 || stage == 4'd8) begin
        pair_bit = 4'd2;
      end else begin
        pair_bit = 4'd0;
      end
    end else begin
      case (stage)
        4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: begin
          butterfly_bit = 4'd7 - stage;
          pair_bit = 4'd0;
        end
        4'd7, 4'd8: begin
          butterfly_bit = 4'd0;
          pair_bit = 4'd1;
        end
        4'd15: begin
          butterfly_bit = 4'd7;
          pair_bit = 4'd1;
        end
        default: begin
          butterfly_bit = stage - 4'd8;
          pair_bit = 4'd0;
        end
      endcase
    end
  end

  // Open zero bits at both places, lower one first
  always_comb begin
    if (pair_bit < butterfly_bit) begin
      lower_bit = pair_bit;
      upper_bit = butterfly_bit;
    end else begin
      lower_bit = butterfly_bit;
      upper_bit = pair_bit;
    end
    lower_mask = (10'd1 << lower_bit) - 10'd1;
    upper_mask = (10'd1 << upper_bit) - 10'd1;
    spread = (({2'b00, slot} & ~lower_mask) << 1) | ({2'b00, slot} & lower_mask);
    base = ((spread & ~upper_mask) << 1) | (spread & upper_mask);
  end

  // Form the four operand positions
  always_comb begin
    span = 10'd1 << butterfly_bit;
    partner = 10'd1 << pair_bit;
    position[0] = base;
    position[1] = base | span;
    position[2] = base | partner;
    position[3] = base | partner | span;
  end

  // Form 1024-point twiddle exponents from the top operands
  always_comb begin
    twiddle_mask = span - 10'd1;
    twiddle[0] = 9'((position[0] & twiddle_mask) << (4'd9 - butterfly_bit));
    twiddle[1] = 9'((position[2] & twiddle_mask) << (4'd9 - butterfly_bit));
  end

endmodule
