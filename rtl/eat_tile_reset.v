// Reset synchronizers and core reset pipeline

module eat_tile_reset (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       pclk,
    input  wire       presetn,
    output reg        top_reset_n,
    output reg  [3:0] lane_reset_n,
    output wire       core_ready,
    output wire       stream_enable,
    output wire       apb_reset_n
);

    wire core_sync_n;

    reg       lane_reset_mid_n;
    reg [3:0] settle;

    // Synchronize each reset in its own domain
    eat_sync u_core_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_sync_n)
    );

    eat_sync u_apb_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (apb_reset_n)
    );

    // Top logic stage
    always @(posedge clk) begin
        if (!core_sync_n)
            top_reset_n <= 1'b0;
        else
            top_reset_n <= 1'b1;
    end

    // Shared middle stage
    always @(posedge clk) begin
        if (!top_reset_n)
            lane_reset_mid_n <= 1'b0;
        else
            lane_reset_mid_n <= 1'b1;
    end

    // Keep a last stage for each lane, so that each is placed next to its
    // own lane. Synthesis merges the four equal registers into one without
    // the keep attribute.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            (* keep *)
            always @(posedge clk) begin
                if (!lane_reset_mid_n)
                    lane_reset_n[lane] <= 1'b0;
                else
                    lane_reset_n[lane] <= 1'b1;
            end
        end
    endgenerate

    // Declare the core ready two cycles after the lanes leave reset, so that
    // a lane that registers its reset once more is running before any
    // beat, fill or configuration access reaches it.
    always @(posedge clk) begin
        if (!top_reset_n)
            settle <= 4'b0000;
        else
            settle <= {settle[2:0], 1'b1};
    end

    assign core_ready = settle[3];

    // Drop the stream handshakes straight from the synchronizer
    assign stream_enable = core_sync_n && core_ready;

endmodule
