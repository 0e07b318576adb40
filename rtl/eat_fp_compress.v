// Carry-save product tree
module eat_fp_compress #(
  parameter A_BITS = 24,
  parameter B_BITS = 24,
  parameter WIDTH  = 48,
  parameter ADDEND = 0,
  parameter RESOLVE = 0,
  parameter BOOTH = 0
) (
  input  wire [A_BITS-1:0] multiplicand,
  input  wire [B_BITS-1:0] multiplier,
  input  wire [WIDTH-1:0]  addend,
  output wire [WIDTH-1:0]  sum,
  output wire [WIDTH-1:0]  carry
);

localparam PRODUCTS = (BOOTH != 0) ? B_BITS / 2 + 1 : B_BITS;
localparam ROWS = PRODUCTS + ADDEND;

function integer next_count;
  input integer count;
  begin
    next_count = (count / 3) * 2 + count % 3;
  end
endfunction

function integer count_at;
  input integer level;
  integer step;
  begin
    count_at = ROWS;
    for (step = 0; step < level; step = step + 1)
      count_at = next_count(count_at);
  end
endfunction

function integer offset_at;
  input integer level;
  integer step;
  begin
    offset_at = 0;
    for (step = 0; step < level; step = step + 1)
      offset_at = offset_at + count_at(step);
  end
endfunction

function integer level_count;
  input integer unused;
  integer count;
  begin
    level_count = 0;
    count = ROWS;
    while (count > 2) begin
      count = next_count(count);
      level_count = level_count + 1;
    end
  end
endfunction

localparam LEVELS = level_count(0);
localparam NODES  = offset_at(LEVELS) + 2;

wire [NODES*WIDTH-1:0] node;

genvar level;
genvar group;
genvar row;

// Form the partial products inside the tree, so that their constant zeros
// reach the adders even when the hierarchy is kept
generate
  if (BOOTH != 0) begin : booth
    // Recode the multiplier in radix 4. Each negative row is inverted and its
    // +1 is placed in the free low bits of the next row. The top digit reads
    // zero-extended bits, so it is never negative.
    wire [B_BITS+2:0] digits = {2'b00, multiplier, 1'b0};
    wire [PRODUCTS:0] negative;

    assign negative[0] = 1'b0;

    for (row = 0; row < PRODUCTS; row = row + 1) begin : load
      wire low = digits[2*row];
      wire middle = digits[2*row+1];
      wire high = digits[2*row+2];
      wire one = middle ^ low;
      wire two = (high & ~middle & ~low) | (~high & middle & low);
      wire [A_BITS:0] magnitude = one ? {1'b0, multiplicand}
                                : two ? {multiplicand, 1'b0}
                                : {(A_BITS+1){1'b0}};
      wire [WIDTH+A_BITS:0] extended = {{WIDTH{negative[row+1]}}, magnitude ^ {(A_BITS+1){negative[row+1]}}};
      wire [WIDTH-1:0] shifted = extended[WIDTH-1:0] << (2 * row);
      wire [WIDTH-1:0] correction = {{(WIDTH-1){1'b0}}, negative[row]} << ((row > 0) ? 2 * row - 2 : 0);

      assign negative[row+1] = high & ~(middle & low);
      assign node[row*WIDTH +: WIDTH] = shifted | correction;
    end
  end else begin : plain
    for (row = 0; row < B_BITS; row = row + 1) begin : load
      wire [WIDTH-1:0] shifted = {{WIDTH{1'b0}}, multiplicand} << row;
      assign node[row*WIDTH +: WIDTH] = multiplier[row] ? shifted : {WIDTH{1'b0}};
    end
  end
  if (ADDEND != 0) begin : extra
    assign node[PRODUCTS*WIDTH +: WIDTH] = addend;
  end
endgenerate

// Reduce three rows to two at every level
generate
  for (level = 0; level < LEVELS; level = level + 1) begin : reduce
    localparam COUNT  = count_at(level);
    localparam GROUPS = COUNT / 3;
    localparam BASE   = offset_at(level) * WIDTH;
    localparam NEXT   = offset_at(level + 1) * WIDTH;

    for (group = 0; group < GROUPS; group = group + 1) begin : adder
      wire [WIDTH-1:0] x = node[BASE + (3*group)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] y = node[BASE + (3*group+1)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] z = node[BASE + (3*group+2)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
      assign node[NEXT + (2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
      assign node[NEXT + (2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end

    for (row = 0; row < COUNT % 3; row = row + 1) begin : pass
      assign node[NEXT + (2*GROUPS+row)*WIDTH +: WIDTH] = node[BASE + (3*GROUPS+row)*WIDTH +: WIDTH];
    end
  end
endgenerate

// Add the last two rows here when asked, because the adder then sees the
// whole path in synthesis even when this module is kept apart
wire [WIDTH-1:0] last_sum = node[(NODES-2)*WIDTH +: WIDTH];
wire [WIDTH-1:0] last_carry = node[(NODES-1)*WIDTH +: WIDTH];

generate
  if (RESOLVE != 0) begin : resolved
    assign sum = last_sum + last_carry;
    assign carry = {WIDTH{1'b0}};
  end else begin : carry_save
    assign sum = last_sum;
    assign carry = last_carry;
  end
endgenerate

endmodule
