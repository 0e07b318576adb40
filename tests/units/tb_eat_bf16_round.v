// BF16 rounding unit test
`timescale 1ns/1ps
module tb_eat_bf16_round;

localparam DEPTH = 300000;

reg  [31:0] value = 32'd0;
wire [15:0] rounded;

eat_bf16_round dut (
  .value   (value),
  .rounded (rounded)
);

reg [31:0] vector_value [0:DEPTH-1];
reg [15:0] expected [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer n;

initial begin
  // Load the vectors
  file = $fopen("build/units/eat_bf16_round.hex", "r");
  if (file == 0) begin
    $display("eat_bf16_round: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 2;
  while (status == 2 && total < DEPTH) begin
    status = $fscanf(file, "%h %h\n", vector_value[total], expected[total]);
    if (status == 2)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_bf16_round: %0d vectors loaded", total);

  // Check every vector
  errors = 0;
  for (n = 0; n < total; n = n + 1) begin
    value = vector_value[n];
    #1;
    if (rounded !== expected[n]) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_bf16_round: mismatch %08x gave %04x, expected %04x", value, rounded, expected[n]);
    end
    if (n > 0 && n % 10000 == 0)
      $display("eat_bf16_round: %0d vectors applied, %0d errors", n, errors);
  end

  if (errors == 0 && total > 0)
    $display("eat_bf16_round: PASS, %0d vectors", total);
  else
    $display("eat_bf16_round: FAIL, %0d of %0d vectors wrong", errors, total);
  $finish;
end

endmodule
