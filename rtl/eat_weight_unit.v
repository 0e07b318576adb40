// Pass-2 weight and scale unit
module eat_weight_unit #(
  parameter COLUMNS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [31:0]  in_score,
  input  wire [31:0]  in_max,
  input  wire [31:0]  in_distance,
  input  wire [4:0]   bin_shift,
  output wire         table_read,
  output wire [5:0]   table_bin,
  input  wire [255:0] table_row,
  output wire         out_valid,
  output wire [31:0]  out_e,
  output wire [255:0] out_scale
);

localparam GROUP = COLUMNS / 2;
localparam SLOTS = 8 / GROUP;
localparam INDEX_BITS = (SLOTS > 4) ? 3 : 2;
localparam GROUP_BITS = 32 * GROUP;
localparam [INDEX_BITS-1:0] LAST_INDEX = SLOTS - 1;
localparam LOG2_E = 32'h3FB8AA3B;

// Track each input through the fixed schedule
reg [11:1] valid_pipe;

always @(posedge clk) begin
  if (!rst_n)
    valid_pipe <= 11'd0;
  else
    valid_pipe <= {valid_pipe[10:1], in_valid};
end

// Hold the inputs until the next edge
reg [31:0] score_q;
reg [31:0] max_q;
reg [31:0] distance_q;
reg [4:0]  bin_shift_q;

always @(posedge clk) begin
  if (in_valid) begin
    score_q <= in_score;
    max_q <= in_max;
    distance_q <= in_distance;
    bin_shift_q <= bin_shift;
  end
end

// Exponent path: x = score - max, t = x * log2(e), e = 2^t
wire [31:0] x;
wire [31:0] t;
wire [31:0] e;

eat_fp_add u_difference (
  .clk (clk),
  .a   (score_q),
  .b   ({~max_q[31], max_q[30:0]}),
  .sum (x)
);

eat_fp_mul u_scale_log (
  .clk     (clk),
  .a       (x),
  .b       (LOG2_E),
  .product (t)
);

eat_exp2 u_exp2 (
  .clk (clk),
  .t   (t),
  .e   (e)
);

// Bin and fraction of the distance
wire [31:0] fraction;

eat_weight_bin u_bin (
  .clk       (clk),
  .distance  (distance_q),
  .bin_shift (bin_shift_q),
  .bin       (table_bin),
  .fraction  (fraction)
);

// Read the radial table row once the bin is known
reg table_read_q;

always @(posedge clk) begin
  if (!rst_n)
    table_read_q <= 1'b0;
  else
    table_read_q <= valid_pipe[3];
end

assign table_read = table_read_q;

// Hold the row, fraction and weight for the whole edge slot
// Only the bits that can be nonzero are held, since the fraction lies in
// [0, 1] and the weight is positive.
reg [255:0] row_q;
reg [29:0]  fraction_q;
reg [30:0]  e_q;

always @(posedge clk) begin
  if (valid_pipe[5]) begin
    row_q <= table_row;
    fraction_q <= fraction[29:0];
  end
  if (valid_pipe[11])
    e_q <= e[30:0];
end

// Step through the filter groups, one group per cycle
reg                  launch_active;
reg [INDEX_BITS-1:0] launch_index;

always @(posedge clk) begin
  if (!rst_n) begin
    launch_active <= 1'b0;
    launch_index <= {INDEX_BITS{1'b0}};
  end else if (valid_pipe[5]) begin
    launch_active <= 1'b1;
    launch_index <= {INDEX_BITS{1'b0}};
  end else if (launch_active) begin
    launch_active <= launch_index != LAST_INDEX;
    launch_index <= launch_index + 1'b1;
  end
end

// Delay the gains to meet the slope products
wire [16*GROUP-1:0] slopes = row_q[128 + launch_index*16*GROUP +: 16*GROUP];
wire [16*GROUP-1:0] gains = row_q[launch_index*16*GROUP +: 16*GROUP];
reg  [16*GROUP-1:0] gain_delay [0:2];

always @(posedge clk) begin
  gain_delay[0] <= gains;
  gain_delay[1] <= gain_delay[0];
  gain_delay[2] <= gain_delay[1];
end

// Filters and scales, one multiply-adder and one multiplier per column pair
wire [GROUP_BITS-1:0] scales;

genvar g;

generate
  for (g = 0; g < GROUP; g = g + 1) begin : column_pair
    wire [31:0] slope_product;
    wire [31:0] filter;

    eat_fp_mul_narrow u_slope (
      .clk     (clk),
      .a       ({2'b00, fraction_q}),
      .b       (slopes[16*g +: 16]),
      .product (slope_product)
    );

    eat_fp_add u_gain (
      .clk (clk),
      .a   ({gain_delay[2][16*g +: 16], 16'd0}),
      .b   (slope_product),
      .sum (filter)
    );

    eat_fp_mul u_weight (
      .clk     (clk),
      .a       ({1'b0, e_q}),
      .b       (filter),
      .product (scales[32*g +: 32])
    );
  end
endgenerate

// Follow each group to the multiplier outputs, nine cycles after launch
reg [8:0]            scale_active;
reg [INDEX_BITS-1:0] scale_index [0:8];
integer              stage;

always @(posedge clk) begin
  if (!rst_n)
    scale_active <= 9'd0;
  else
    scale_active <= {scale_active[7:0], launch_active};
end

always @(posedge clk) begin
  scale_index[0] <= launch_index;
  for (stage = 1; stage < 9; stage = stage + 1)
    scale_index[stage] <= scale_index[stage-1];
end

wire                  group_ready = scale_active[8];
wire [INDEX_BITS-1:0] group_index = scale_index[8];
wire                  group_last = group_index == LAST_INDEX;

// Collect the groups and publish them together
reg [GROUP_BITS*(SLOTS-1)-1:0] staging;
reg [30:0]                     staged_e;
reg [255:0]                    out_scale_q;
reg [30:0]                     out_e_q;
reg                            out_valid_q;

// Write each slot by a constant index. Yosys writes a variable part-select
// of this register with a negative start, which Verilator reads as zero.
integer slot;

always @(posedge clk) begin
  for (slot = 0; slot < SLOTS - 1; slot = slot + 1)
    if (group_ready & ~group_last & (group_index == slot))
      staging[slot*GROUP_BITS +: GROUP_BITS] <= scales;
  if (group_ready & (group_index == {INDEX_BITS{1'b0}}))
    staged_e <= e_q;
  if (group_ready & group_last) begin
    out_scale_q <= {scales, staging};
    out_e_q <= staged_e;
  end
end

always @(posedge clk) begin
  if (!rst_n)
    out_valid_q <= 1'b0;
  else
    out_valid_q <= group_ready & group_last;
end

assign out_valid = out_valid_q;
assign out_e = {1'b0, out_e_q};
assign out_scale = out_scale_q;

endmodule
