// Tail and result port

module eat_lane_result (
    input  wire         clk,
    input  wire         rst_n,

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
    output wire [9:0]   res_index,
    output wire [255:0] res_data,
    input  wire         res_credit,

    // Result status
    output wire         nonfinite
);

    wire out_valid;

    reg [1:0] credits;

    wire moved = out_valid && credits != 2'd0;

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
        .out_index     (res_index),
        .out_data      (res_data),
        .out_nonfinite (nonfinite)
    );

    // Result credits and occupancy
    // The tail holds its index and data registers unchanged until it accepts
    // the next destination, which is at least one cycle after res_valid, so
    // they drive the port directly.
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 2'd2;
            holding <= 1'b0;
            res_valid <= 1'b0;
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
        end
    end

endmodule
