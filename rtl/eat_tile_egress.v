// Result egress

module eat_tile_egress (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          stream_enable,
    input  wire [3:0]    res_valid,
    input  wire [39:0]   res_index,
    input  wire [1023:0] res_data,
    output reg  [3:0]    res_credit,
    output reg           upd_valid,
    input  wire          upd_ready,
    output reg  [9:0]    upd_index,
    output reg  [255:0]  upd_data,
    output reg           update_beat,
    output wire          idle
);

    reg  [3:0]    landing_valid;
    reg  [39:0]   landing_index;
    reg  [1023:0] landing_data;
    reg  [3:0]    holding_valid;
    wire [39:0]   holding_index;
    wire [1023:0] holding_data;
    reg  [3:0]    last_lane;
    reg  [3:0]    upd_lane;
    reg  [9:0]    chosen_index;
    reg  [255:0]  chosen_data;

    wire [3:0] chosen;

    // Move a landed result on once the holding entry is free
    wire [3:0] move = landing_valid & ~holding_valid;

    // Choose the next lane to offer
    eat_tile_round_robin #(
        .WIDTH (4)
    ) u_choice (
        .request    (holding_valid),
        .last_grant (last_lane),
        .grant      (chosen)
    );

    wire       transfer = upd_valid && upd_ready;
    wire       load     = (!upd_valid || upd_ready) && |holding_valid;
    wire [3:0] taken    = load ? chosen : 4'b0000;

    // Landing registers at the lane boundary
    always @(posedge clk) begin
        if (!reset_n)
            landing_valid <= 4'b0000;
        else
            landing_valid <= res_valid | (landing_valid & ~move);
    end

    integer index;
    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (res_valid[index]) begin
                landing_index[10*index +: 10]  <= res_index[10*index +: 10];
                landing_data[256*index +: 256] <= res_data[256*index +: 256];
            end
        end
    end

    // Holding registers
    always @(posedge clk) begin
        if (!reset_n)
            holding_valid <= 4'b0000;
        else
            holding_valid <= (holding_valid & ~taken) | move;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_holding
            wire        holding_clk;
            reg [9:0]   entry_index;
            reg [255:0] entry_data;

            eat_clock_gate u_holding_gate (
                .clk         (clk),
                .enable      (move[lane]),
                .test_enable (scan_en),
                .gated_clk   (holding_clk)
            );

            always @(posedge holding_clk) begin
                entry_index <= landing_index[10*lane +: 10];
                entry_data  <= landing_data[256*lane +: 256];
            end

            assign holding_index[10*lane +: 10]  = entry_index;
            assign holding_data[256*lane +: 256] = entry_data;
        end
    endgenerate

    // Select the chosen lane's entry
    integer option;
    always @* begin
        chosen_index = 10'd0;
        chosen_data  = 256'd0;
        for (option = 0; option < 4; option = option + 1) begin
            chosen_index = chosen_index | ({10{chosen[option]}} & holding_index[10*option +: 10]);
            chosen_data  = chosen_data | ({256{chosen[option]}} & holding_data[256*option +: 256]);
        end
    end

    // Offer, held until the update stream takes it
    always @(posedge clk) begin
        if (!reset_n) begin
            upd_valid   <= 1'b0;
            upd_lane    <= 4'b0000;
            last_lane   <= 4'b1000;
            res_credit  <= 4'b0000;
            update_beat <= 1'b0;
        end else begin
            upd_valid   <= stream_enable && (load || (upd_valid && !upd_ready));
            res_credit  <= transfer ? upd_lane : 4'b0000;
            update_beat <= transfer;
            if (load) begin
                upd_lane  <= chosen;
                last_lane <= chosen;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            upd_index <= chosen_index;
            upd_data  <= chosen_data;
        end
    end

    assign idle = !(|landing_valid) && !(|holding_valid) && !upd_valid;

endmodule
