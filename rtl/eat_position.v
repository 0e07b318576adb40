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
wire [9:0] scale_exponent = {2'b00, exponent} + {{5{bin_shift[4]}}, bin_shift} - 10'd134;
wire [9:0] distance_right = 10'd0 - scale_exponent;
wire [4:0] shift = (|distance_right[9:5]) ? 5'd31 : distance_right[4:0];
wire [23:0] shifted = significand >> shift;
wire saturate = nan | (~negative & (top | ~scale_exponent[9]));
wire clear = ~nan & (zero | negative);
wire [22:0] position = saturate ? 23'h7FFFFF
                     : clear ? 23'd0
                     : shifted[22:0];

// Multiply the position by the cutoff scale
wire [16*39-1:0] terms;

genvar i;

generate
  for (i = 0; i < 16; i = i + 1) begin : rows
    assign terms[i*39 +: 39] = cutoff_scale[i] ? ({16'd0, position} << i) : 39'd0;
  end
endgenerate

wire [38:0] scaled_sum;
wire [38:0] scaled_carry;

eat_fp_compress #(
  .ROWS  (16),
  .WIDTH (39)
) u_scale (
  .rows  (terms),
  .sum   (scaled_sum),
  .carry (scaled_carry)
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
wire [6:0] index = {1'b0, scaled[31:26]};
wire [6:0] index_next = index + 7'd1;
wire [16:0] low;
wire [16:0] high;

eat_cosine_table u_low (
  .index (index),
  .value (low)
);

eat_cosine_table u_high (
  .index (index_next),
  .value (high)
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
reg [16:0] s2_low;
reg [10:0] s2_drop;
reg [9:0]  s2_offset;
reg        s2_beyond_radius;
reg [5:0]  s2_bin;
reg [31:0] s2_fraction;

always @(posedge clk) begin
  s2_low <= low;
  s2_drop <= low[10:0] - high[10:0];
  s2_offset <= scaled[25:16];
  s2_beyond_radius <= beyond_radius;
  s2_bin <= beyond_table ? 6'd63 : s1_position[21:16];
  s2_fraction <= bin_fraction;
end

// Interpolate as low * 1024 - drop * offset, with each subtracted row inverted
wire [12*28-1:0] steps;

generate
  for (i = 0; i < 10; i = i + 1) begin : drops
    assign steps[i*28 +: 28] = ~(s2_offset[i] ? ({17'd0, s2_drop} << i) : 28'd0);
  end
endgenerate

assign steps[10*28 +: 28] = {1'b0, s2_low, 10'd0};
assign steps[11*28 +: 28] = 28'd10;

wire [27:0] steps_sum;
wire [27:0] steps_carry;

eat_fp_compress #(
  .ROWS  (12),
  .WIDTH (28)
) u_interpolate (
  .rows  (steps),
  .sum   (steps_sum),
  .carry (steps_carry)
);

wire [27:0] interpolated = steps_sum + steps_carry;
wire [16:0] factor = interpolated[26:10];

// Convert the factor to FP32
wire [4:0] factor_leading;
wire       factor_zero;

eat_fp_leading_zeros u_factor_leading (
  .value    ({factor, 15'd0}),
  .count    (factor_leading),
  .all_zero (factor_zero)
);

wire [31:0] factor_normalized = {factor, 15'd0} << factor_leading;
wire [7:0] factor_exponent = 8'd127 - {3'd0, factor_leading};

// Register the results
reg [5:0]  s3_bin;
reg [31:0] s3_fraction;
reg [31:0] s3_cutoff;

always @(posedge clk) begin
  s3_bin <= s2_bin;
  s3_fraction <= s2_fraction;
  if (s2_beyond_radius | factor_zero)
    s3_cutoff <= 32'd0;
  else
    s3_cutoff <= {1'b0, factor_exponent, factor_normalized[30:8]};
end

assign bin = s3_bin;
assign fraction = s3_fraction;
assign cutoff = s3_cutoff;

endmodule
