// FP32 multiplier
module eat_fp_mul (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] b,
  output wire [31:0] product
);

// Unpack, reading exponent 0 as a zero
wire a_zero = a[30:23] == 8'h00;
wire b_zero = b[30:23] == 8'h00;
wire a_top = a[30:23] == 8'hFF;
wire b_top = b[30:23] == 8'hFF;
wire a_nan = a_top & (|a[22:0]);
wire b_nan = b_top & (|b[22:0]);
wire a_infinite = a_top & ~(|a[22:0]);
wire b_infinite = b_top & ~(|b[22:0]);
wire [23:0] a_significand = {1'b1, a[22:0]};
wire [23:0] b_significand = {1'b1, b[22:0]};

// Multiply the significands in carry-save form
wire [47:0] partial_sum;
wire [47:0] partial_carry;

eat_fp_compress #(
  .A_BITS (24),
  .B_BITS (24),
  .WIDTH  (48)
) u_compress (
  .multiplicand (a_significand),
  .multiplier   (b_significand),
  .addend       (48'd0),
  .sum          (partial_sum),
  .carry        (partial_carry)
);

// Register the carry-save product
reg [47:0] s1_sum;
reg [47:0] s1_carry;
reg [9:0]  s1_exponent;
reg        s1_sign;
reg        s1_nan;
reg        s1_infinite;
reg        s1_zero;

always @(posedge clk) begin
  s1_sum <= partial_sum;
  s1_carry <= partial_carry;
  s1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
  s1_sign <= a[31] ^ b[31];
  s1_nan <= a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
  s1_infinite <= a_infinite | b_infinite;
  s1_zero <= a_zero | b_zero;
end

// Add the two rows
reg [47:0] s2_product;
reg [9:0]  s2_exponent;
reg        s2_sign;
reg        s2_nan;
reg        s2_infinite;
reg        s2_zero;

always @(posedge clk) begin
  s2_product <= s1_sum + s1_carry;
  s2_exponent <= s1_exponent;
  s2_sign <= s1_sign;
  s2_nan <= s1_nan;
  s2_infinite <= s1_infinite;
  s2_zero <= s1_zero;
end

// Normalize by at most one place
wire high = s2_product[47];
wire [23:0] significand = high ? s2_product[47:24] : s2_product[46:23];
wire round_bit = high ? s2_product[23] : s2_product[22];
wire sticky = (|s2_product[21:0]) | (high & s2_product[22]);
wire [9:0] exponent = s2_exponent + {9'd0, high};

// Round and pack
wire [31:0] packed_product;

eat_fp_pack u_pack (
  .sign        (s2_sign),
  .exponent    (exponent),
  .significand (significand),
  .round_bit   (round_bit),
  .sticky      (sticky),
  .is_nan      (s2_nan),
  .is_infinite (s2_infinite),
  .is_zero     (s2_zero),
  .result      (packed_product)
);

// Register the result
reg [31:0] s3_product;

always @(posedge clk) begin
  s3_product <= packed_product;
end

assign product = s3_product;

endmodule
