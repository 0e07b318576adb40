// Radial bin and fraction
module eat_weight_bin (
  input  wire        clk,
  input  wire [31:0] distance,
  input  wire [4:0]  bin_shift,
  output wire [5:0]  bin,
  output wire [31:0] fraction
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

// Carry the position for two cycles
reg [22:0] s1_position;
reg [22:0] s2_position;

always @(posedge clk) begin
  s1_position <= position;
  s2_position <= s1_position;
end

// Normalize the fraction of the bin
wire [4:0] fraction_leading;
wire       fraction_zero;

eat_fp_leading_zeros u_fraction_leading (
  .value    ({s2_position[15:0], 16'd0}),
  .count    (fraction_leading),
  .all_zero (fraction_zero)
);

wire [31:0] fraction_normalized = {s2_position[15:0], 16'd0} << fraction_leading;
wire [7:0] fraction_exponent = 8'd126 - {3'd0, fraction_leading};
wire beyond_table = s2_position[22];
wire [31:0] bin_fraction = beyond_table ? 32'h3F800000
                         : fraction_zero ? 32'd0
                         : {1'b0, fraction_exponent, fraction_normalized[30:8]};

// Register the results
// The fraction lies in [0, 1], so its sign and top exponent bit are always
// zero and are not registered.
reg [5:0]  s3_bin;
reg [29:0] s3_fraction;

always @(posedge clk) begin
  s3_bin <= beyond_table ? 6'd63 : s2_position[21:16];
  s3_fraction <= bin_fraction[29:0];
end

assign bin = s3_bin;
assign fraction = {2'b00, s3_fraction};

endmodule
