// Position, bin, fraction and cosine cutoff
module eat_position (
  input  wire        clk,
  input  wire [31:0] distance,
  input  wire [4:0]  bin_shift,
  input  wire [15:0] cutoff_scale,
  output wire [5:0]  bin,
  output wire [31:0] fraction,
  output wire [31:0] cutoff
);

// Unpack, reading exponent 0 as a zero
wire [7:0] exponent = distance[30:23];
wire negative = distance[31];
wire zero = exponent == 8'h00;
wire top = exponent == 8'hFF;
wire nan = top & (|distance[22:0]);
wire [23:0] significand = {1'b1, distance[22:0]};

// Scale by 2^(b+16) and take the floor
wire [9:0] right = 10'd134 - {2'b00, exponent} - {{5{bin_shift[4]}}, bin_shift};
wire right_positive = ~right[9] & (|right[8:0]);
wire [4:0] shift = (|right[9:5]) ? 5'd31 : right[4:0];
wire [23:0] shifted = significand >> shift;
wire saturate = nan | (~negative & (top | ~right_positive));
wire clear = ~nan & (zero | negative);
wire [22:0] position = saturate ? 23'h7FFFFF
                     : clear ? 23'd0
                     : shifted[22:0];

// Multiply the position by the cutoff scale
wire [38:0] scaled_sum;
wire [38:0] scaled_carry;

eat_fp_compress #(
  .A_BITS (23),
  .B_BITS (16),
  .WIDTH  (39),
  .BOOTH  (1)
) u_scale (
  .multiplicand (position),
  .multiplier   (cutoff_scale),
  .addend       (39'd0),
  .sum          (scaled_sum),
  .carry        (scaled_carry)
);

// Register the position and the carry-save product
reg [22:0] s1_position;
reg [38:0] s1_sum;
reg [38:0] s1_carry;

always @(posedge clk) begin
  s1_position <= position;
  s1_sum <= scaled_sum;
  s1_carry <= scaled_carry;
end

// Find the cutoff segment
wire [38:0] scaled = s1_sum + s1_carry;
wire beyond_radius = |scaled[38:32];
wire [26:0] base;
wire [21:0] drop;
wire [4:0]  factor_shift;
wire        empty;

eat_fp_cosine_segment u_segment (
  .index  (scaled[31:26]),
  .offset (scaled[25:16]),
  .base   (base),
  .drop   (drop),
  .shift  (factor_shift),
  .empty  (empty)
);

// Normalize the fraction of the bin
wire [4:0] fraction_leading;
wire       fraction_zero;

eat_fp_leading_zeros u_fraction_leading (
  .value    ({s1_position[15:0], 16'd0}),
  .count    (fraction_leading),
  .all_zero (fraction_zero)
);

wire [31:0] fraction_normalized = {s1_position[15:0], 16'd0} << fraction_leading;
wire [7:0] fraction_exponent = 8'd126 - {3'd0, fraction_leading};
wire beyond_table = s1_position[22];
wire [31:0] bin_fraction = beyond_table ? 32'h3F800000
                         : fraction_zero ? 32'd0
                         : {1'b0, fraction_exponent, fraction_normalized[30:8]};

// Register the segment, bin and fraction
reg [26:0] s2_base;
reg [21:0] s2_drop;
reg [4:0]  s2_shift;
reg [9:0]  s2_remaining;
reg        s2_cleared;
reg [5:0]  s2_bin;
reg [31:0] s2_fraction;

always @(posedge clk) begin
  s2_base <= base;
  s2_drop <= drop;
  s2_shift <= factor_shift;
  s2_remaining <= ~scaled[25:16];
  s2_cleared <= beyond_radius | empty;
  s2_bin <= beyond_table ? 6'd63 : s1_position[21:16];
  s2_fraction <= bin_fraction;
end

// Interpolate up from the segment end, base + drop * (1023 - f)
wire [26:0] interpolated;

eat_fp_compress #(
  .A_BITS  (22),
  .B_BITS  (10),
  .WIDTH   (27),
  .ADDEND  (1),
  .RESOLVE (1)
) u_interpolate (
  .multiplicand (s2_drop),
  .multiplier   (s2_remaining),
  .addend       (s2_base),
  .sum          (interpolated),
  .carry        ()
);

// Take the floor, which the table shift has moved up by s2_shift places
wire [16:0] floor_mask = {17{1'b1}} << s2_shift;
wire [16:0] factor = interpolated[26:10] & floor_mask;
wire [7:0] factor_exponent = 8'd127 - {3'd0, s2_shift};

// Register the results
reg [5:0]  s3_bin;
reg [31:0] s3_fraction;
reg [31:0] s3_cutoff;

always @(posedge clk) begin
  s3_bin <= s2_bin;
  s3_fraction <= s2_fraction;
  if (s2_cleared)
    s3_cutoff <= 32'd0;
  else
    s3_cutoff <= {1'b0, factor_exponent, factor[15:0], 7'd0};
end

assign bin = s3_bin;
assign fraction = s3_fraction;
assign cutoff = s3_cutoff;

endmodule
