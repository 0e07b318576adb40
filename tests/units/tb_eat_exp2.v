// Exponential unit test
`timescale 1ns/1ps
module tb_eat_exp2;

localparam LATENCY = 3;
localparam DEPTH = 300000;

reg clk = 1'b0;
reg [31:0] t = 32'd0;
wire [31:0] e;

eat_exp2 dut (
  .clk (clk),
  .t   (t),
  .e   (e)
);

always #1 clk = ~clk;

reg [31:0] vector_t [0:DEPTH-1];
reg [31:0] expected [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer n;

initial begin
  // Load the vectors
  file = $fopen("build/units/eat_exp2.hex", "r");
  if (file == 0) begin
    $display("eat_exp2: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 2;
  while (status == 2 && total < DEPTH) begin
    status = $fscanf(file, "%h %h\n", vector_t[total], expected[total]);
    if (status == 2)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_exp2: %0d vectors loaded", total);

  // Apply one vector per cycle and check each result LATENCY cycles later
  errors = 0;
  for (n = 0; n < total + LATENCY; n = n + 1) begin
    @(negedge clk);
    if (n >= LATENCY && e !== expected[n-LATENCY]) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_exp2: mismatch 2^%08x gave %08x, expected %08x", vector_t[n-LATENCY], e, expected[n-LATENCY]);
    end
    if (n < total)
      t = vector_t[n];
    if (n > 0 && n % 20000 == 0)
      $display("eat_exp2: %0d vectors applied, %0d errors", n, errors);
  end

  if (errors == 0 && total > 0)
    $display("eat_exp2: PASS, %0d vectors", total);
  else
    $display("eat_exp2: FAIL, %0d of %0d vectors wrong", errors, total);
  $finish;
end

endmodule
