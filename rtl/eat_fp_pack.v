// FP32 rounding and packing
module eat_fp_pack (
  input  wire        sign,
  input  wire [9:0]  exponent,
  input  wire [23:0] significand,
  input  wire        round_bit,
  input  wire        sticky,
  input  wire        is_nan,
  input  wire        is_infinite,
  input  wire        is_zero,
  output wire [31:0] result
);

// Round to nearest even
wire round_up = round_bit & (sticky | significand[0]);
wire [23:0] rounded = significand + {23'd0, round_up};
wire carry_out = round_up & (&significand);

// Adjust the exponent for a carry out of the significand
wire [9:0] exponent_up = exponent + 10'd1;
wire [9:0] final_exponent = carry_out ? exponent_up : exponent;

// Flush below 2^-126 and saturate at 2^128
wire underflow = final_exponent[9] | (final_exponent == 10'd0);
wire overflow = ~final_exponent[9] & (final_exponent[8] | (final_exponent[7:0] == 8'hFF));

assign result = is_nan ? 32'h7FC00000
              : (is_infinite | overflow) ? {sign, 8'hFF, 23'd0}
              : (is_zero | underflow) ? {sign, 31'd0}
              : {sign, final_exponent[7:0], rounded[22:0]};

endmodule
