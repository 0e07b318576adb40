// FP32 by BF16 multiplier unit test
`timescale 1ns/1ps
module tb_eat_fp_mul_narrow;

localparam LATENCY = 3;
localparam DEPTH = 300000;

reg clk = 1'b0;
reg [31:0] a = 32'd0;
reg [15:0] b = 16'd0;
wire [31:0] product;

eat_fp_mul_narrow dut (
  .clk (clk),
  .a   (a),
  .b   (b),
  .product (product)
);

always #1 clk = ~clk;

reg [31:0] vector_a [0:DEPTH-1];
reg [15:0] vector_b [0:DEPTH-1];
reg [31:0] expected [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer n;

initial begin
  // Load the vectors
  file = $fopen("build/units/eat_fp_mul_narrow.hex", "r");
  if (file == 0) begin
    $display("eat_fp_mul_narrow: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 3;
  while (status == 3 && total < DEPTH) begin
    status = $fscanf(file, "%h %h %h\n", vector_a[total], vector_b[total], expected[total]);
    if (status == 3)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_fp_mul_narrow: %0d vectors loaded", total);

  // Apply one vector per cycle and check each result LATENCY cycles later
  errors = 0;
  for (n = 0; n < total + LATENCY; n = n + 1) begin
    @(negedge clk);
    if (n >= LATENCY && product !== expected[n-LATENCY]) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_fp_mul_narrow: mismatch %08x * %04x gave %08x, expected %08x",
                 vector_a[n-LATENCY], vector_b[n-LATENCY], product, expected[n-LATENCY]);
    end
    if (n < total) begin
      a = vector_a[n];
      b = vector_b[n];
    end
    if (n > 0 && n % 20000 == 0)
      $display("eat_fp_mul_narrow: %0d vectors applied, %0d errors", n, errors);
  end

  if (errors == 0 && total > 0)
    $display("eat_fp_mul_narrow: PASS, %0d vectors", total);
  else
    $display("eat_fp_mul_narrow: FAIL, %0d of %0d vectors wrong", errors, total);
  $finish;
end

endmodule
