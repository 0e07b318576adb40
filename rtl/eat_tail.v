// Destination normalization tail
module eat_tail (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [9:0]   in_index,
  input  wire         in_empty,
  input  wire [31:0]  in_sum,
  input  wire [511:0] in_acc,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [9:0]   out_index,
  output wire [255:0] out_data,
  output wire         out_nonfinite
);

localparam IDLE     = 2'd0;
localparam DIVIDE   = 2'd1;
localparam MULTIPLY = 2'd2;
localparam PRESENT  = 2'd3;

reg [1:0] state;
reg [4:0] step;
wire      accept = in_valid & (state == IDLE);
wire      divided;

// Sequence one destination at a time
always @(posedge clk) begin
  if (!rst_n) begin
    state <= IDLE;
    step <= 5'd0;
  end else begin
    case (state)
      IDLE: begin
        if (in_valid)
          state <= DIVIDE;
      end
      DIVIDE: begin
        step <= 5'd0;
        if (divided)
          state <= MULTIPLY;
      end
      MULTIPLY: begin
        step <= step + 5'd1;
        if (step == 5'd18)
          state <= PRESENT;
      end
      PRESENT: begin
        if (out_ready)
          state <= IDLE;
      end
    endcase
  end
end

// Reciprocal of the sum
wire [31:0] reciprocal;

eat_reciprocal u_reciprocal (
  .clk      (clk),
  .rst_n    (rst_n),
  .start    (accept),
  .divisor  (in_sum),
  .busy     (),
  .done     (divided),
  .quotient (reciprocal)
);

// Capture the destination and shift out one channel per cycle
reg [511:0] channels;
reg [9:0]   index_q;
reg         empty_q;

always @(posedge clk) begin
  if (accept) begin
    channels <= in_acc;
    index_q <= in_index;
    empty_q <= in_empty;
  end else if (state == MULTIPLY) begin
    channels <= {32'd0, channels[511:32]};
  end
end

// Normalize each channel; its product leaves the multiplier three cycles later
wire [31:0] normalized;
wire [15:0] rounded;

eat_fp_mul u_normalize (
  .clk     (clk),
  .a       (channels[31:0]),
  .b       (reciprocal),
  .product (normalized)
);

eat_bf16_round u_round (
  .value   (normalized),
  .rounded (rounded)
);

// Shift the rounded channels into the result, forcing zeros for an empty destination
wire        write = (state == MULTIPLY) & (step >= 5'd3);
wire [15:0] channel = empty_q ? 16'd0 : rounded;
reg [255:0] data_q;
reg         nonfinite_q;

always @(posedge clk) begin
  if (write)
    data_q <= {channel, data_q[255:16]};
end

always @(posedge clk) begin
  if (state == DIVIDE)
    nonfinite_q <= 1'b0;
  else if (write & (channel[14:7] == 8'hFF))
    nonfinite_q <= 1'b1;
end

assign in_ready = state == IDLE;
assign out_valid = state == PRESENT;
assign out_index = index_q;
assign out_data = data_q;
assign out_nonfinite = nonfinite_q;

endmodule
