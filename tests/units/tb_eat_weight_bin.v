// Weight bin and fraction test
`timescale 1ns/1ps
module tb_eat_weight_bin;

localparam LATENCY = 3;
localparam DEPTH = 300000;

reg clk = 1'b0;
reg [31:0] distance = 32'd0;
reg [4:0]  bin_shift = 5'd0;
wire [5:0]  bin;
wire [31:0] fraction;

eat_weight_bin dut (
  .clk       (clk),
  .distance  (distance),
  .bin_shift (bin_shift),
  .bin       (bin),
  .fraction  (fraction)
);

always #1 clk = ~clk;

reg [31:0] vector_distance [0:DEPTH-1];
reg [4:0]  vector_shift [0:DEPTH-1];
reg [15:0] vector_scale [0:DEPTH-1];
reg [5:0]  expected_bin [0:DEPTH-1];
reg [31:0] expected_fraction [0:DEPTH-1];
reg [31:0] expected_cutoff [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer n;
integer k;

initial begin
  // Load the position vectors, whose bin and fraction must match
  file = $fopen("build/units/eat_position.hex", "r");
  if (file == 0) begin
    $display("eat_weight_bin: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 6;
  while (status == 6 && total < DEPTH) begin
    status = $fscanf(file, "%h %h %h %h %h %h\n", vector_distance[total], vector_shift[total], vector_scale[total],
                     expected_bin[total], expected_fraction[total], expected_cutoff[total]);
    if (status == 6)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_weight_bin: %0d vectors loaded", total);

  // Apply one vector per cycle and check each result LATENCY cycles later
  errors = 0;
  for (n = 0; n < total + LATENCY; n = n + 1) begin
    @(negedge clk);
    k = n - LATENCY;
    if (n >= LATENCY && (bin !== expected_bin[k] || fraction !== expected_fraction[k])) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_weight_bin: mismatch d %08x b %02x gave %02x %08x, expected %02x %08x",
                 vector_distance[k], vector_shift[k], bin, fraction, expected_bin[k], expected_fraction[k]);
    end
    if (n < total) begin
      distance = vector_distance[n];
      bin_shift = vector_shift[n];
    end
    if (n > 0 && n % 20000 == 0)
      $display("eat_weight_bin: %0d vectors applied, %0d errors", n, errors);
  end

  if (errors == 0 && total > 0)
    $display("eat_weight_bin: PASS, %0d vectors", total);
  else
    $display("eat_weight_bin: FAIL, %0d of %0d vectors wrong", errors, total);
  $finish;
end

endmodule
