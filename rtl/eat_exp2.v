// Base-2 exponential
module eat_exp2 (
  input  wire        clk,
  input  wire [31:0] t,
  output wire [31:0] e
);

// Unpack, reading exponent 0 as a zero
wire [7:0] exponent = t[30:23];
wire negative = t[31];
wire zero = exponent == 8'h00;
wire top = exponent == 8'hFF;
wire nan = top & (|t[22:0]);
wire beyond_range = exponent >= 8'd134;
wire [23:0] significand = zero ? 24'd0 : {1'b1, t[22:0]};

// Form |t| with 16 fraction bits, remembering lost bits
wire [7:0] distance = 8'd134 - exponent;
wire [4:0] shift = (|distance[7:5]) ? 5'd31 : distance[4:0];
wire [47:0] shifted = {significand, 24'd0} >> shift;
wire [23:0] magnitude = shifted[47:24];
wire lost = |shifted[23:0];

// Take the floor of t, which rounds a negative t down
wire [23:0] fixed = negative ? (~magnitude + {23'd0, ~lost}) : magnitude;

// Register the fixed-point value
reg [23:0] s1_fixed;
reg        s1_nan;
reg        s1_infinite;
reg        s1_zero;

always @(posedge clk) begin
  s1_fixed <= fixed;
  s1_nan <= nan;
  s1_infinite <= beyond_range & ~negative & ~nan;
  s1_zero <= beyond_range & negative & ~nan;
end

// Look up the segment start and its step
wire [6:0] index = {1'b0, s1_fixed[15:10]};
wire [24:0] low;
wire [17:0] step;

eat_exp_table u_low (
  .index (index),
  .value (low)
);

eat_fp_exp_step u_step (
  .index (s1_fixed[15:10]),
  .value (step)
);

// Register the segment
wire [8:0] biased = {s1_fixed[23], s1_fixed[23:16]} + 9'd127;
reg [23:0] s2_low;
reg [17:0] s2_step;
reg [9:0]  s2_offset;
reg [7:0]  s2_exponent;
reg        s2_nan;
reg        s2_infinite;
reg        s2_zero;

always @(posedge clk) begin
  s2_low <= low[23:0];
  s2_step <= step;
  s2_offset <= s1_fixed[9:0];
  s2_exponent <= biased[7:0];
  s2_nan <= s1_nan;
  s2_infinite <= s1_infinite;
  s2_zero <= s1_zero | biased[8] | (biased == 9'd0);
end

// Interpolate the mantissa
wire [33:0] mantissa;

eat_fp_compress #(
  .A_BITS  (18),
  .B_BITS  (10),
  .WIDTH   (34),
  .ADDEND  (1),
  .RESOLVE (1)
) u_compress (
  .multiplicand (s2_step),
  .multiplier   (s2_offset),
  .addend       ({s2_low, 10'd0}),
  .sum          (mantissa),
  .carry        ()
);

// Register the result
// Every result is positive, so the sign is not registered.
reg [30:0] s3_e;

always @(posedge clk) begin
  if (s2_nan)
    s3_e <= 31'h7FC00000;
  else if (s2_infinite)
    s3_e <= 31'h7F800000;
  else if (s2_zero)
    s3_e <= 31'h00000000;
  else
    s3_e <= {s2_exponent, mantissa[32:10]};
end

assign e = {1'b0, s3_e};

endmodule
