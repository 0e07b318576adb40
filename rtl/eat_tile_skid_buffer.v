// Stream input register with skid entry

module eat_tile_skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             ready_enable,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              in_ready,
    output wire             in_accept,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_take,
    output reg              skid_valid,
    output reg  [WIDTH-1:0] skid_data
);

    wire main_free = !out_valid || out_take;
    wire skid_next = !main_free && (skid_valid || in_accept);

    assign in_accept = in_valid && in_ready;

    // Occupancy and ready
    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            if (main_free)
                out_valid <= skid_valid || in_accept;
            skid_valid <= skid_next;
            in_ready   <= ready_enable && !skid_next;
        end
    end

    // Main and skid words
    always @(posedge clk) begin
        if (main_free && skid_valid)
            out_data <= skid_data;
        else if (main_free && in_accept)
            out_data <= in_data;

        if (!main_free && in_accept)
            skid_data <= in_data;
    end

endmodule
