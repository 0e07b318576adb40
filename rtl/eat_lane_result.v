// Tail and result port

module eat_lane_result (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Destination from the contexts
    input  wire         handoff,
    input  wire [9:0]   handoff_index,
    input  wire         handoff_empty,
    input  wire [31:0]  handoff_sum,
    input  wire [511:0] handoff_accumulators,
    output wire         tail_ready,
    output reg          holding,

    // Result port
    output reg          res_valid,
    output reg  [9:0]   res_index,
    output reg  [255:0] res_data,
    input  wire         res_credit,

    // Result events
    output wire         moved,
    output wire         moved_nonfinite
);

    wire         out_valid;
    wire [9:0]   out_index;
    wire [255:0] out_data;
    wire         out_nonfinite;

    reg [1:0] credits;

    assign moved = out_valid && credits != 2'd0;
    assign moved_nonfinite = out_nonfinite;

    eat_tail u_tail (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (handoff),
        .in_ready      (tail_ready),
        .in_index      (handoff_index),
        .in_empty      (handoff_empty),
        .in_sum        (handoff_sum),
        .in_acc        (handoff_accumulators),
        .out_valid     (out_valid),
        .out_ready     (credits != 2'd0),
        .out_index     (out_index),
        .out_data      (out_data),
        .out_nonfinite (out_nonfinite)
    );

    // Result credits and occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 2'd2;
            holding <= 1'b0;
            res_valid <= 1'b0;
            res_index <= 10'd0;
        end else begin
            if (moved && !res_credit)
                credits <= credits - 2'd1;
            else if (res_credit && !moved)
                credits <= credits + 2'd1;

            if (handoff)
                holding <= 1'b1;
            else if (moved)
                holding <= 1'b0;

            res_valid <= moved;
            if (moved)
                res_index <= out_index;
        end
    end

    // Result data register at the port
    wire data_clk;

    eat_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (moved),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk)
        res_data <= out_data;

endmodule
