// FP32 to BF16 rounding
module eat_bf16_round (
  input  wire [31:0] value,
  output wire [15:0] rounded
);

// Classify, reading exponent 0 as a zero
wire zero = value[30:23] == 8'h00;
wire top = value[30:23] == 8'hFF;
wire nan = top & (|value[22:0]);

// Round the upper half to nearest even; a carry into the exponent can reach infinity
wire round_up = value[15] & ((|value[14:0]) | value[16]);
wire [14:0] magnitude = value[30:16] + {14'd0, round_up};

assign rounded = nan ? 16'h7FC0
               : top ? {value[31], 15'h7F80}
               : zero ? {value[31], 15'd0}
               : {value[31], magnitude};

endmodule
