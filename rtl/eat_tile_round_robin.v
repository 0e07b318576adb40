// Round-robin choice

module eat_tile_round_robin #(
    parameter WIDTH = 4
) (
    input  wire [WIDTH-1:0] request,
    input  wire [WIDTH-1:0] last_grant,
    output wire [WIDTH-1:0] grant
);

    // Mask off the last winner and everything below it
    wire [WIDTH-1:0] at_or_below = last_grant | (last_grant - 1'b1);
    wire [WIDTH-1:0] above       = ~at_or_below;
    wire [WIDTH-1:0] masked      = request & above;

    // Take the lowest request above the last winner, else the lowest overall
    wire [WIDTH-1:0] masked_first  = masked & (~masked + 1'b1);
    wire [WIDTH-1:0] request_first = request & (~request + 1'b1);

    assign grant = (|masked) ? masked_first : request_first;

endmodule
