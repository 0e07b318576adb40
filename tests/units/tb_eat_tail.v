// Tail unit test
`timescale 1ns/1ps
module tb_eat_tail;

localparam DEPTH = 10000;
localparam WATCHDOG = 200;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg in_valid = 1'b0;
wire in_ready;
reg [9:0]   in_index = 10'd0;
reg         in_empty = 1'b0;
reg [31:0]  in_sum = 32'd0;
reg [511:0] in_acc = 512'd0;
wire        out_valid;
reg         out_ready = 1'b0;
wire [9:0]  out_index;
wire [255:0] out_data;
wire        out_nonfinite;

eat_tail dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .in_valid      (in_valid),
  .in_ready      (in_ready),
  .in_index      (in_index),
  .in_empty      (in_empty),
  .in_sum        (in_sum),
  .in_acc        (in_acc),
  .out_valid     (out_valid),
  .out_ready     (out_ready),
  .out_index     (out_index),
  .out_data      (out_data),
  .out_nonfinite (out_nonfinite)
);

always #1 clk = ~clk;

reg [9:0]   vector_index [0:DEPTH-1];
reg         vector_empty [0:DEPTH-1];
reg [31:0]  vector_sum [0:DEPTH-1];
reg [511:0] vector_acc [0:DEPTH-1];
reg [255:0] expected_data [0:DEPTH-1];
reg         expected_nonfinite [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer n;
integer wait_cycles;
integer longest;
reg     offered;
reg     taken;

initial begin
  // Load the vectors
  file = $fopen("build/units/eat_tail.hex", "r");
  if (file == 0) begin
    $display("eat_tail: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 6;
  while (status == 6 && total < DEPTH) begin
    status = $fscanf(file, "%h %h %h %h %h %h\n", vector_index[total], vector_empty[total], vector_sum[total],
                     vector_acc[total], expected_data[total], expected_nonfinite[total]);
    if (status == 6)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_tail: %0d vectors loaded", total);

  // Check the outputs in reset
  errors = 0;
  longest = 0;
  repeat (3) @(negedge clk);
  if (out_valid !== 1'b0 || in_ready !== 1'b1) begin
    errors = errors + 1;
    $display("eat_tail: out_valid high or in_ready low in reset");
  end
  rst_n = 1'b1;

  for (n = 0; n < total; n = n + 1) begin
    // Hand over one destination, then scramble the inputs
    @(negedge clk);
    if (in_ready !== 1'b1) begin
      errors = errors + 1;
      $display("eat_tail: in_ready low while idle before destination %0d", n);
    end
    in_valid = 1'b1;
    in_index = vector_index[n];
    in_empty = vector_empty[n];
    in_sum = vector_sum[n];
    in_acc = vector_acc[n];
    @(negedge clk);
    in_valid = 1'b0;
    in_index = $random;
    in_empty = $random;
    in_sum = $random;
    in_acc = {16{$random}};

    // Wait for the result with out_ready toggling at random
    wait_cycles = 0;
    offered = 1'b0;
    taken = 1'b0;
    while (!taken && wait_cycles < WATCHDOG) begin
      if (in_ready !== 1'b0) begin
        errors = errors + 1;
        $display("eat_tail: in_ready high while destination %0d is held", n);
      end
      if (offered && out_valid !== 1'b1) begin
        errors = errors + 1;
        $display("eat_tail: out_valid dropped before destination %0d was taken", n);
      end
      offered = out_valid;
      out_ready = ($random % 3) != 0;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        taken = 1'b1;
      end else begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
    end
    if (!taken) begin
      errors = errors + 1;
      $display("eat_tail: no result for destination %0d within %0d cycles", n, WATCHDOG);
    end
    if (wait_cycles > longest)
      longest = wait_cycles;
    if (out_index !== vector_index[n] || out_data !== expected_data[n] || out_nonfinite !== expected_nonfinite[n]) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("eat_tail: mismatch destination %0d (sum %08x empty %0d): %03x %064x %0d, expected %03x %064x %0d",
                 n, vector_sum[n], vector_empty[n], out_index, out_data, out_nonfinite,
                 vector_index[n], expected_data[n], expected_nonfinite[n]);
    end

    // Let the result move and check that the tail is idle again
    @(negedge clk);
    out_ready = 1'b0;
    if (out_valid !== 1'b0 || in_ready !== 1'b1) begin
      errors = errors + 1;
      $display("eat_tail: not idle after destination %0d moved", n);
    end
    if (n > 0 && n % 200 == 0)
      $display("eat_tail: %0d destinations, %0d errors", n, errors);
  end
  $display("eat_tail: longest hand-over to result %0d cycles", longest);

  if (errors == 0 && total > 0)
    $display("eat_tail: PASS, %0d vectors", total);
  else
    $display("eat_tail: FAIL, %0d errors in %0d vectors", errors, total);
  $finish;
end

endmodule
