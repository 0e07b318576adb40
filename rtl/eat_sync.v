// Two-flop synchronizer

module eat_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // The stages have no reset, so a reset never lands in the middle of a
    // resolving first stage. Scripts find the first stages by the _meta suffix.
    reg [WIDTH-1:0] stage_meta;
    reg [WIDTH-1:0] stage_sync;

    always @(posedge clk) begin
        stage_meta <= d;
        stage_sync <= stage_meta;
    end

    assign q = stage_sync;

endmodule
