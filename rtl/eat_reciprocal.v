// FP32 reciprocal
module eat_reciprocal (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [31:0] divisor,
  output wire        busy,
  output wire        done,
  output wire [31:0] quotient
);

// Classify the divisor, reading exponent 0 as a zero
wire zero = divisor[30:23] == 8'h00;
wire top = divisor[30:23] == 8'hFF;

// Control
reg        running;
reg        finish;
reg        done_pulse;
reg [4:0]  remaining;

always @(posedge clk) begin
  if (!rst_n) begin
    running <= 1'b0;
    finish <= 1'b0;
    done_pulse <= 1'b0;
    remaining <= 5'd0;
  end else begin
    finish <= running & (remaining == 5'd0);
    done_pulse <= finish;
    if (start & ~running & ~finish) begin
      running <= 1'b1;
      remaining <= 5'd24;
    end else if (running) begin
      running <= remaining != 5'd0;
      remaining <= remaining - 5'd1;
    end
  end
end

// Capture the operand
reg [23:0] divider;
reg [7:0]  exponent;
reg        sign;
reg        nan;
reg        infinite;
reg        cleared;
reg        power_of_two;

always @(posedge clk) begin
  if (start & ~running & ~finish) begin
    divider <= {1'b1, divisor[22:0]};
    exponent <= divisor[30:23];
    sign <= divisor[31];
    nan <= top & (|divisor[22:0]);
    infinite <= zero;
    cleared <= top & ~(|divisor[22:0]);
    power_of_two <= ~(|divisor[22:0]);
  end
end

// Divide 2^48 by the significand, one quotient bit per cycle
reg [24:0] remainder;
reg [24:0] bits;
wire [25:0] difference = {1'b0, remainder} - {2'b00, divider};
wire fits = ~difference[25];
wire [24:0] next_remainder = fits ? difference[24:0] : remainder;

always @(posedge clk) begin
  if (start & ~running & ~finish) begin
    remainder <= 25'h1000000;
    bits <= 25'd0;
  end else if (running) begin
    remainder <= {next_remainder[23:0], 1'b0};
    bits <= {bits[23:0], fits};
  end
end

// Round and pack; an exact power of two has the next exponent up
wire [9:0] result_exponent = power_of_two ? 10'd254 - {2'd0, exponent} : 10'd253 - {2'd0, exponent};
wire [23:0] significand = power_of_two ? 24'h800000 : bits[24:1];
wire round_bit = ~power_of_two & bits[0];
wire sticky = ~power_of_two & (remainder != 25'd0);
wire [31:0] packed_quotient;

eat_fp_pack u_pack (
  .sign        (sign),
  .exponent    (result_exponent),
  .significand (significand),
  .round_bit   (round_bit),
  .sticky      (sticky),
  .is_nan      (nan),
  .is_infinite (infinite),
  .is_zero     (cleared),
  .result      (packed_quotient)
);

// Hold the result until the next start
reg [31:0] result;

always @(posedge clk) begin
  if (finish)
    result <= packed_quotient;
end

assign busy = running | finish;
assign done = done_pulse;
assign quotient = result;

endmodule
