// FP32 adder
module eat_fp_add (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] b,
  output wire [31:0] sum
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
wire [30:0] a_magnitude = a_zero ? 31'd0 : a[30:0];
wire [30:0] b_magnitude = b_zero ? 31'd0 : b[30:0];
wire [23:0] a_significand = {~a_zero, a_magnitude[22:0]};
wire [23:0] b_significand = {~b_zero, b_magnitude[22:0]};

// Order the operands by magnitude
wire a_larger = a_magnitude >= b_magnitude;
wire [7:0] a_minus_b = a_magnitude[30:23] - b_magnitude[30:23];
wire [7:0] b_minus_a = b_magnitude[30:23] - a_magnitude[30:23];
wire [7:0] distance = a_larger ? a_minus_b : b_minus_a;
wire [23:0] big_significand = a_larger ? a_significand : b_significand;
wire [23:0] small_significand = a_larger ? b_significand : a_significand;
wire [7:0] big_exponent = a_larger ? a_magnitude[30:23] : b_magnitude[30:23];
wire big_sign = a_larger ? a[31] : b[31];

// Align the smaller operand, keeping guard, round and sticky bits
wire [4:0] shift = (|distance[7:5]) ? 5'd31 : distance[4:0];
wire [49:0] shifted = {small_significand, 26'd0} >> shift;
wire [26:0] aligned = {shifted[49:24], |shifted[23:0]};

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
  s1_small <= aligned;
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

// Count leading zeros of the raw sum
wire [4:0] leading;
wire       total_zero;

eat_fp_leading_zeros u_leading (
  .value    ({total, 4'h0}),
  .count    (leading),
  .all_zero (total_zero)
);

// Register the raw sum
reg [27:0] s2_total;
reg [4:0]  s2_leading;
reg        s2_total_zero;
reg [7:0]  s2_exponent;
reg        s2_sign;
reg        s2_nan;
reg        s2_infinite;
reg        s2_infinite_sign;
reg        s2_zero_sign;

always @(posedge clk) begin
  s2_total <= total;
  s2_leading <= leading;
  s2_total_zero <= total_zero;
  s2_exponent <= s1_exponent;
  s2_sign <= s1_sign;
  s2_nan <= s1_nan;
  s2_infinite <= s1_infinite;
  s2_infinite_sign <= s1_infinite_sign;
  s2_zero_sign <= s1_zero_sign;
end

// Normalize
wire [27:0] normalized = s2_total << s2_leading;
wire [9:0] exponent = {2'b00, s2_exponent} + 10'd1 - {5'd0, s2_leading};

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
