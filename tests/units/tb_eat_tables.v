// Interpolation table unit test
`timescale 1ns/1ps
module tb_eat_tables;

reg  [6:0]  index = 7'd0;
wire [16:0] cosine;
wire [24:0] exponential;

eat_cosine_table u_cosine (
  .index (index),
  .value (cosine)
);

eat_exp_table u_exp (
  .index (index),
  .value (exponential)
);

reg [16:0] expected_cosine [0:64];
reg [24:0] expected_exp [0:64];
reg [6:0]  unused;
integer file;
integer status;
integer errors;
integer n;

initial begin
  // Load both tables
  errors = 0;
  file = $fopen("build/units/eat_cosine_table.hex", "r");
  for (n = 0; n < 65; n = n + 1)
    status = $fscanf(file, "%h %h\n", unused, expected_cosine[n]);
  $fclose(file);
  file = $fopen("build/units/eat_exp_table.hex", "r");
  for (n = 0; n < 65; n = n + 1)
    status = $fscanf(file, "%h %h\n", unused, expected_exp[n]);
  $fclose(file);

  // Compare every entry
  for (n = 0; n < 65; n = n + 1) begin
    index = n;
    #1;
    if (cosine !== expected_cosine[n] || exponential !== expected_exp[n]) begin
      errors = errors + 1;
      $display("eat_tables: mismatch at %0d: F %0d E %0d, expected F %0d E %0d",
               n, cosine, exponential, expected_cosine[n], expected_exp[n]);
    end
  end
  $display("eat_tables: 65 entries of F and E compared");

  if (errors == 0)
    $display("eat_tables: PASS, 130 entries");
  else
    $display("eat_tables: FAIL, %0d entries wrong", errors);
  $finish;
end

endmodule
