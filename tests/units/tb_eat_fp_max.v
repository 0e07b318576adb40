// Maximum compare unit test
`timescale 1ns/1ps
module tb_eat_fp_max;

localparam DEPTH = 300000;

reg  [31:0] current = 32'd0;
reg  [31:0] candidate = 32'd0;
wire        take;

eat_fp_max dut (
  .current   (current),
  .candidate (candidate),
  .take      (take)
);

reg [31:0] vector_current [0:DEPTH-1];
reg [31:0] vector_candidate [0:DEPTH-1];
reg        expected [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer n;

initial begin
  // Load the vectors
  file = $fopen("build/units/eat_fp_max.hex", "r");
  if (file == 0) begin
    $display("eat_fp_max: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 3;
  while (status == 3 && total < DEPTH) begin
    status = $fscanf(file, "%h %h %h\n", vector_current[total], vector_candidate[total], expected[total]);
    if (status == 3)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_fp_max: %0d vectors loaded", total);

  // Check every vector
  errors = 0;
  for (n = 0; n < total; n = n + 1) begin
    current = vector_current[n];
    candidate = vector_candidate[n];
    #1;
    if (take !== expected[n]) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_fp_max: mismatch current %08x candidate %08x gave %b, expected %b",
                 current, candidate, take, expected[n]);
    end
    if (n > 0 && n % 10000 == 0)
      $display("eat_fp_max: %0d vectors applied, %0d errors", n, errors);
  end

  if (errors == 0 && total > 0)
    $display("eat_fp_max: PASS, %0d vectors", total);
  else
    $display("eat_fp_max: FAIL, %0d of %0d vectors wrong", errors, total);
  $finish;
end

endmodule
