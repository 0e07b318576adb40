// Leading zero counter
module eat_fp_leading_zeros (
  input  wire [31:0] value,
  output wire [4:0]  count,
  output wire        all_zero
);

wire [15:0]  zero2;
wire [15:0]  count2;
wire [7:0]   zero4;
wire [15:0]  count4;
wire [3:0]   zero8;
wire [11:0]  count8;
wire [1:0]   zero16;
wire [7:0]   count16;

genvar i;

// Count in pairs of bits
generate
  for (i = 0; i < 16; i = i + 1) begin : pairs
    assign zero2[i] = ~value[2*i+1] & ~value[2*i];
    assign count2[i] = ~value[2*i+1];
  end
endgenerate

// Merge neighbors, upper half first
generate
  for (i = 0; i < 8; i = i + 1) begin : quads
    assign zero4[i] = zero2[2*i+1] & zero2[2*i];
    assign count4[2*i +: 2] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
  end
  for (i = 0; i < 4; i = i + 1) begin : octets
    assign zero8[i] = zero4[2*i+1] & zero4[2*i];
    assign count8[3*i +: 3] = zero4[2*i+1] ? {1'b1, count4[4*i +: 2]} : {1'b0, count4[4*i+2 +: 2]};
  end
  for (i = 0; i < 2; i = i + 1) begin : halves
    assign zero16[i] = zero8[2*i+1] & zero8[2*i];
    assign count16[4*i +: 4] = zero8[2*i+1] ? {1'b1, count8[6*i +: 3]} : {1'b0, count8[6*i+3 +: 3]};
  end
endgenerate

assign all_zero = zero16[1] & zero16[0];
assign count = zero16[1] ? {1'b1, count16[3:0]} : {1'b0, count16[7:4]};

endmodule
