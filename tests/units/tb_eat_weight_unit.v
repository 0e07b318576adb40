// Weight unit test
`timescale 1ns/1ps
module tb_eat_weight_unit;

parameter COLUMNS = 4;
localparam SLOTS = 16 / COLUMNS;
localparam DEPTH = 20000;
localparam MAX_LATENCY = 24;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg in_valid = 1'b0;
reg [31:0] in_score = 32'd0;
reg [31:0] in_max = 32'd0;
reg [31:0] in_distance = 32'd0;
reg [4:0]  bin_shift = 5'd0;
wire        table_read;
wire [5:0]  table_bin;
reg  [255:0] table_row = 256'd0;
wire        out_valid;
wire [31:0] out_e;
wire [255:0] out_scale;

eat_weight_unit #(
  .COLUMNS (COLUMNS)
) dut (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_valid    (in_valid),
  .in_score    (in_score),
  .in_max      (in_max),
  .in_distance (in_distance),
  .bin_shift   (bin_shift),
  .table_read  (table_read),
  .table_bin   (table_bin),
  .table_row   (table_row),
  .out_valid   (out_valid),
  .out_e       (out_e),
  .out_scale   (out_scale)
);

always #1 clk = ~clk;

reg [255:0] radial_table [0:63];
reg [31:0]  vector_score [0:DEPTH-1];
reg [31:0]  vector_max [0:DEPTH-1];
reg [31:0]  vector_distance [0:DEPTH-1];
reg [4:0]   vector_shift [0:DEPTH-1];
reg [31:0]  expected_e [0:DEPTH-1];
reg [255:0] expected_scale [0:DEPTH-1];
integer issue_cycle [0:DEPTH-1];
integer file;
integer status;
integer total;
integer errors;
integer issued;
integer checked;
integer reads;
integer cycle;
integer latency;
integer gap;
integer n;

// Model the table macro: data is valid only in the cycle after a read
always @(posedge clk) begin
  cycle <= cycle + 1;
  if (table_read) begin
    table_row <= radial_table[table_bin];
    reads <= reads + 1;
  end else begin
    table_row <= {8{$random}};
  end
end

// Check every result in order, its latency, and that it holds until the next one
always @(negedge clk) begin
  if (rst_n && out_valid) begin
    if (checked >= issued) begin
      errors = errors + 1;
      $display("eat_weight_unit: result without an input at cycle %0d", cycle);
    end else begin
      if (latency < 0)
        latency = cycle - issue_cycle[checked];
      if (cycle - issue_cycle[checked] != latency || latency > MAX_LATENCY) begin
        errors = errors + 1;
        $display("eat_weight_unit: latency %0d for input %0d, expected %0d", cycle - issue_cycle[checked], checked, latency);
      end
      if (out_e !== expected_e[checked] || out_scale !== expected_scale[checked]) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("eat_weight_unit: mismatch input %0d (s %08x m %08x d %08x b %02x): e %08x scales %064x, expected %08x %064x",
                   checked, vector_score[checked], vector_max[checked], vector_distance[checked], vector_shift[checked],
                   out_e, out_scale, expected_e[checked], expected_scale[checked]);
      end
      checked = checked + 1;
    end
  end else if (rst_n && checked > 0 && (out_e !== expected_e[checked-1] || out_scale !== expected_scale[checked-1])) begin
    errors = errors + 1;
    if (errors <= 10)
      $display("eat_weight_unit: result %0d not held at cycle %0d", checked - 1, cycle);
  end
end

initial begin
  // Load the table and the vectors
  $readmemh("build/units/eat_weight_table.hex", radial_table);
  file = $fopen("build/units/eat_weight_unit.hex", "r");
  if (file == 0) begin
    $display("eat_weight_unit: FAIL, no vector file");
    $finish;
  end
  total = 0;
  status = 6;
  while (status == 6 && total < DEPTH) begin
    status = $fscanf(file, "%h %h %h %h %h %h\n", vector_score[total], vector_max[total], vector_distance[total],
                     vector_shift[total], expected_e[total], expected_scale[total]);
    if (status == 6)
      total = total + 1;
  end
  $fclose(file);
  $display("eat_weight_unit: COLUMNS %0d, %0d vectors loaded", COLUMNS, total);

  // Leave reset
  errors = 0;
  issued = 0;
  checked = 0;
  reads = 0;
  cycle = 0;
  latency = -1;
  repeat (4) @(negedge clk);
  rst_n = 1'b1;

  // Give inputs at the full rate for the first half, then with random gaps
  for (n = 0; n < total; n = n + 1) begin
    @(negedge clk);
    in_valid = 1'b1;
    in_score = vector_score[n];
    in_max = vector_max[n];
    in_distance = vector_distance[n];
    bin_shift = vector_shift[n];
    issue_cycle[n] = cycle;
    issued = issued + 1;
    gap = (n < total / 2) ? 0 : $unsigned($random) % 4;
    repeat (SLOTS - 1 + gap) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_score = $random;
      in_max = $random;
      in_distance = $random;
      bin_shift = $random;
    end
    if (n > 0 && n % 2000 == 0)
      $display("eat_weight_unit: %0d inputs given, %0d results checked, %0d errors", n, checked, errors);
  end
  @(negedge clk);
  in_valid = 1'b0;
  repeat (MAX_LATENCY + 4) @(negedge clk);

  $display("eat_weight_unit: latency %0d cycles, %0d table reads", latency, reads);
  if (checked != total || reads != total) begin
    errors = errors + 1;
    $display("eat_weight_unit: %0d results and %0d table reads for %0d inputs", checked, reads, total);
  end
  if (errors == 0 && total > 0)
    $display("eat_weight_unit: PASS, %0d vectors", total);
  else
    $display("eat_weight_unit: FAIL, %0d errors in %0d vectors", errors, total);
  $finish;
end

endmodule
