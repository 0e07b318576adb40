// FP32 running maximum compare
module eat_fp_max (
  input  wire [31:0] current,
  input  wire [31:0] candidate,
  output wire        take
);

// Classify, reading exponent 0 as a zero
wire current_nan = (current[30:23] == 8'hFF) & (|current[22:0]);
wire candidate_nan = (candidate[30:23] == 8'hFF) & (|candidate[22:0]);
wire [30:0] current_magnitude = (current[30:23] == 8'h00) ? 31'd0 : current[30:0];
wire [30:0] candidate_magnitude = (candidate[30:23] == 8'h00) ? 31'd0 : candidate[30:0];
wire current_negative = current[31];
wire candidate_negative = candidate[31];

// Compare sign and magnitude, with zeros of either sign equal
wire both_zero = (current_magnitude == 31'd0) & (candidate_magnitude == 31'd0);
wire magnitude_above = candidate_magnitude > current_magnitude;
wire magnitude_below = candidate_magnitude < current_magnitude;
wire greater = (~candidate_negative & current_negative) ? ~both_zero
             : (~candidate_negative & ~current_negative) ? magnitude_above
             : (candidate_negative & current_negative) ? magnitude_below
             : 1'b0;

assign take = candidate_nan | (~current_nan & greater);

endmodule
