// FP32 adder
module eat_fp_add (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] b,
  output wire [31:0] sum
);

// Unpack, reading exponent 0 as a zero
wire [7:0] a_exponent = a[30:23];
wire [7:0] b_exponent = b[30:23];
wire a_zero = a_exponent == 8'h00;
wire b_zero = b_exponent == 8'h00;
wire a_top = a_exponent == 8'hFF;
wire b_top = b_exponent == 8'hFF;
wire a_nan = a_top & (|a[22:0]);
wire b_nan = b_top & (|b[22:0]);
wire a_infinite = a_top & ~(|a[22:0]);
wire b_infinite = b_top & ~(|b[22:0]);
wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

// Order the operands by magnitude
// The raw fields are compared. A zero with fraction bits can only tie with
// another zero, and then either order gives the same sum.
wire a_larger = a[30:0] >= b[30:0];
wire [7:0] big_exponent = a_larger ? a_exponent : b_exponent;
wire big_sign = a_larger ? a[31] : b[31];
wire [23:0] big_significand = a_larger ? a_significand : b_significand;

// Align each operand to the other
// Both alignments run beside the compare, which then only picks one of them.
wire [7:0] a_minus_b = a_exponent - b_exponent;
wire [7:0] b_minus_a = b_exponent - a_exponent;
wire [4:0] a_shift = (|b_minus_a[7:5]) ? 5'd31 : b_minus_a[4:0];
wire [4:0] b_shift = (|a_minus_b[7:5]) ? 5'd31 : a_minus_b[4:0];
wire [25:0] a_aligned = {a_significand, 2'b00} >> a_shift;
wire [25:0] b_aligned = {b_significand, 2'b00} >> b_shift;

// Form the sticky bits from masks instead of the shifter outputs
wire [25:0] a_lost = ~({26{1'b1}} << a_shift);
wire [25:0] b_lost = ~({26{1'b1}} << b_shift);
wire a_sticky = |(a_significand & a_lost[25:2]);
wire b_sticky = |(b_significand & b_lost[25:2]);
wire [26:0] small_aligned = a_larger ? {b_aligned, b_sticky} : {a_aligned, a_sticky};

// Register the aligned operands
reg [23:0] s1_big;
reg [26:0] s1_small;
reg [7:0]  s1_exponent;
reg        s1_sign;
reg        s1_subtract;
reg        s1_nan;
reg        s1_infinite;
reg        s1_infinite_sign;
reg        s1_zero_sign;

always @(posedge clk) begin
  s1_big <= big_significand;
  s1_small <= small_aligned;
  s1_exponent <= big_exponent;
  s1_sign <= big_sign;
  s1_subtract <= a[31] ^ b[31];
  s1_nan <= a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
  s1_infinite <= a_infinite | b_infinite;
  s1_infinite_sign <= a_infinite ? a[31] : b[31];
  s1_zero_sign <= a[31] & b[31];
end

// Add or subtract the significands
wire [27:0] big_wide = {1'b0, s1_big, 3'b000};
wire [27:0] small_wide = {1'b0, s1_small};
wire [27:0] total = s1_subtract ? big_wide - small_wide : big_wide + small_wide;

// Anticipate the leading one beside the adder
// For big - small the indicator marks the lowest bit of the first run of a
// differing bit followed by borrowing bits. The true leading one is there or
// one place lower, and stage 3 shifts once more in that case. A sum has its
// leading one at bit 27 or 26, so the mark is set at bit 27.
wire [27:0] differ = big_wide ^ small_wide;
wire [27:0] borrow = ~big_wide & small_wide;
wire [27:0] indicator = differ & ~{borrow[26:0], 1'b0};
wire [27:0] marker = s1_subtract ? indicator : {1'b1, 27'd0};
wire [4:0]  leading;
wire        marker_zero;

eat_fp_leading_zeros u_leading (
  .value    ({marker, 4'h0}),
  .count    (leading),
  .all_zero (marker_zero)
);

// Shift by multiples of four here and by the rest in stage 3
wire [27:0] coarse = total << {leading[4:2], 2'b00};

// Detect an exact zero, which a difference shows as an empty indicator
wire total_zero = s1_subtract ? marker_zero : ~(|s1_big);

// Register the raw sum
reg [27:0] s2_coarse;
reg [4:0]  s2_leading;
reg        s2_total_zero;
reg [7:0]  s2_exponent;
reg        s2_sign;
reg        s2_nan;
reg        s2_infinite;
reg        s2_infinite_sign;
reg        s2_zero_sign;

always @(posedge clk) begin
  s2_coarse <= coarse;
  s2_leading <= leading;
  s2_total_zero <= total_zero;
  s2_exponent <= s1_exponent;
  s2_sign <= s1_sign;
  s2_nan <= s1_nan;
  s2_infinite <= s1_infinite;
  s2_infinite_sign <= s1_infinite_sign;
  s2_zero_sign <= s1_zero_sign;
end

// Normalize, one more place when the anticipated count was short
wire [27:0] shifted = s2_coarse << s2_leading[1:0];
wire extra_shift = ~shifted[27];
wire [27:0] normalized = extra_shift ? {shifted[26:0], 1'b0} : shifted;
wire [9:0] exponent_long = {2'b00, s2_exponent} + 10'd1 - {5'd0, s2_leading};
wire [9:0] exponent_short = {2'b00, s2_exponent} - {5'd0, s2_leading};
wire [9:0] exponent = extra_shift ? exponent_short : exponent_long;

// Pick the sign for infinities and exact zeros
wire sign = s2_infinite ? s2_infinite_sign
          : s2_total_zero ? s2_zero_sign
          : s2_sign;

// Round and pack
wire [31:0] packed_sum;

eat_fp_pack u_pack (
  .sign        (sign),
  .exponent    (exponent),
  .significand (normalized[27:4]),
  .round_bit   (normalized[3]),
  .sticky      (|normalized[2:0]),
  .is_nan      (s2_nan),
  .is_infinite (s2_infinite),
  .is_zero     (s2_total_zero),
  .result      (packed_sum)
);

// Register the result
reg [31:0] s3_sum;

always @(posedge clk) begin
  s3_sum <= packed_sum;
end

assign sum = s3_sum;

endmodule
