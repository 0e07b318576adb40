// Reciprocal unit test
`timescale 1ns/1ps
module tb_eat_reciprocal;

localparam DEPTH = 300000;
localparam LIMIT = 30;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg start = 1'b0;
reg [31:0] divisor = 32'd0;
wire busy;
wire done;
wire [31:0] quotient;

eat_reciprocal dut (
  .clk      (clk),
  .rst_n    (rst_n),
  .start    (start),
  .divisor  (divisor),
  .busy     (busy),
  .done     (done),
  .quotient (quotient)
);

always #1 clk = ~clk;

reg [31:0] vector_divisor [0:DEPTH-1];
reg [31:0] expected [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer n;
integer cycles;
integer longest;

initial begin
  // Load the vectors
  file = $fopen("build/units/eat_reciprocal.hex", "r");
  if (file == 0) begin
    $display("eat_reciprocal: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 2;
  while (status == 2 && total < DEPTH) begin
    status = $fscanf(file, "%h %h\n", vector_divisor[total], expected[total]);
    if (status == 2)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_reciprocal: %0d vectors loaded", total);

  // Leave reset
  errors = 0;
  longest = 0;
  repeat (3) @(negedge clk);
  if (busy !== 1'b0 || done !== 1'b0) begin
    errors = errors + 1;
    $display("eat_reciprocal: busy or done not low after reset");
  end
  rst_n = 1'b1;

  // Start each division, count cycles to done, then check the held quotient
  for (n = 0; n < total; n = n + 1) begin
    @(negedge clk);
    start = 1'b1;
    divisor = vector_divisor[n];
    @(negedge clk);
    start = 1'b0;
    divisor = 32'hDEADBEEF;
    cycles = 1;
    while (done !== 1'b1 && cycles <= LIMIT) begin
      if (busy !== 1'b1) begin
        errors = errors + 1;
        $display("eat_reciprocal: busy low before done for %08x", vector_divisor[n]);
      end
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (cycles > longest)
      longest = cycles;
    if (done !== 1'b1 || quotient !== expected[n]) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_reciprocal: mismatch 1/%08x gave %08x after %0d cycles, expected %08x",
                 vector_divisor[n], quotient, cycles, expected[n]);
    end
    repeat (1 + n % 3) @(negedge clk);
    if (done !== 1'b0 || quotient !== expected[n]) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_reciprocal: quotient not held or done not a pulse for %08x", vector_divisor[n]);
    end
    if (n > 0 && n % 1000 == 0)
      $display("eat_reciprocal: %0d vectors applied, %0d errors", n, errors);
  end
  $display("eat_reciprocal: longest start to done %0d cycles", longest);

  if (errors == 0 && total > 0)
    $display("eat_reciprocal: PASS, %0d vectors", total);
  else
    $display("eat_reciprocal: FAIL, %0d of %0d vectors wrong", errors, total);
  $finish;
end

endmodule
