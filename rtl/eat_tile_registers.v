// Register block

module eat_tile_registers (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         core_ready,
    input  wire         request_toggle,
    input  wire [15:0]  hold_addr,
    input  wire [31:0]  hold_wdata,
    input  wire         hold_write,
    input  wire         apb_active,
    output reg          ack_toggle,
    output reg  [31:0]  resp_rdata,
    output reg          resp_error,
    input  wire         frame_fault,
    input  wire         edge_beat,
    input  wire         fill_beat,
    input  wire         update_beat,
    input  wire         conflict,
    input  wire         units_idle,
    output reg  [3:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [9:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   lane_cfg_rvalid,
    input  wire [3:0]   lane_cfg_error,
    input  wire [127:0] lane_cfg_rdata,
    input  wire [3:0]   lane_busy,
    input  wire [3:0]   lane_error
);

    localparam ID_VALUE = 32'h45415401;

    localparam IDLE      = 2'd0;
    localparam DECODE    = 2'd1;
    localparam LANE_WAIT = 2'd2;

    localparam RESET_HOLD_END = 5'd31;

    wire request_seen;
    wire apb_seen;

    reg [3:0]   rvalid_q;
    reg [3:0]   rerror_q;
    reg [127:0] rdata_q;
    reg [3:0]   busy_q;
    reg [3:0]   lane_error_q;

    reg [1:0]   state;
    reg [15:0]  access_addr;
    reg [31:0]  access_wdata;
    reg         access_write;
    reg         access_toggle;
    reg         abandoned;
    reg [4:0]   reset_hold;
    reg [3:0]   open_lane;

    reg         idle_q;
    reg         frame_error;
    reg [31:0]  frame_errors;
    reg [31:0]  update_count;
    reg [31:0]  edge_count;
    reg [31:0]  fill_count;
    reg [31:0]  conflict_count;

    // Synchronize the request toggle and the APB reset state
    eat_sync u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_seen)
    );

    eat_sync u_apb_state_sync (
        .clk (clk),
        .d   (apb_active),
        .q   (apb_seen)
    );

    // Register the lane outputs at the boundary
    always @(posedge clk) begin
        if (!reset_n) begin
            rvalid_q     <= 4'b0000;
            busy_q       <= 4'b0000;
            lane_error_q <= 4'b0000;
        end else begin
            rvalid_q     <= lane_cfg_rvalid;
            busy_q       <= lane_busy;
            lane_error_q <= lane_error;
        end
    end

    always @(posedge clk) begin
        rerror_q <= lane_cfg_error;
        rdata_q  <= lane_cfg_rdata;
    end

    // Start an access once its request is seen
    wire access_begin = state == IDLE && apb_seen && core_ready && request_seen != ack_toggle;

    // Address decode
    wire [3:0]  window    = access_addr[15:12];
    wire [11:0] offset    = access_addr[11:0];
    wire        aligned   = access_addr[1:0] == 2'b00;
    wire        in_lane   = window >= 4'd1 && window <= 4'd4;
    wire [3:0]  lane_pick = 4'b0001 << (window[1:0] - 2'd1);
    wire        lane_ok   = aligned && in_lane && offset <= 12'h80C;

    // Global registers
    wire [31:0] status_word = {24'd0, busy_q, |lane_error_q, 1'b0, frame_error, idle_q};

    reg [31:0] global_data;
    reg        global_mapped;

    always @* begin
        global_mapped = aligned && window == 4'd0 && offset <= 12'h018;
        case (offset[4:2])
            3'd0:    global_data = ID_VALUE;
            3'd1:    global_data = status_word;
            3'd2:    global_data = frame_errors;
            3'd3:    global_data = update_count;
            3'd4:    global_data = edge_count;
            3'd5:    global_data = fill_count;
            3'd6:    global_data = conflict_count;
            default: global_data = 32'd0;
        endcase
    end

    wire status_write = access_write && global_mapped && offset[4:2] == 3'd1;
    wire global_error = !global_mapped || (access_write && !status_write);

    // Lane response
    reg [31:0] lane_data;
    reg        lane_refused;

    integer lane;
    always @* begin
        lane_data    = 32'd0;
        lane_refused = 1'b0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_data    = lane_data | ({32{open_lane[lane]}} & rdata_q[32*lane +: 32]);
            lane_refused = lane_refused | (open_lane[lane] && rerror_q[lane]);
        end
    end

    wire lane_answer = |(rvalid_q & open_lane);

    // Access sequence. In a core reset the acknowledge copies the request only
    // after 32 cycles, so the APB side has seen the core in reset before the
    // copy reaches it and cannot end a lost access as OKAY. An access that the
    // APB reset abandoned ends with the acknowledge at 0, the value of a
    // cleared request toggle, so a new request after that reset stays pending.
    always @(posedge clk) begin
        if (!reset_n) begin
            state          <= IDLE;
            cfg_valid      <= 4'b0000;
            open_lane <= 4'b0000;
            abandoned      <= 1'b0;
            if (reset_hold != RESET_HOLD_END)
                reset_hold <= reset_hold + 5'd1;
            else
                ack_toggle <= request_seen;
        end else begin
            reset_hold <= 5'd0;
            cfg_valid  <= 4'b0000;

            if (state != IDLE && !apb_seen)
                abandoned <= 1'b1;

            case (state)
                IDLE: begin
                    if (!apb_seen) begin
                        ack_toggle <= request_seen;
                    end else if (access_begin) begin
                        access_toggle <= request_seen;
                        state         <= DECODE;
                    end
                end
                DECODE: begin
                    if (lane_ok) begin
                        cfg_valid      <= lane_pick;
                        open_lane <= lane_pick;
                        state          <= LANE_WAIT;
                    end else begin
                        resp_rdata <= global_error ? 32'd0 : global_data;
                        resp_error <= global_error;
                        ack_toggle <= abandoned ? 1'b0 : access_toggle;
                        abandoned  <= 1'b0;
                        state      <= IDLE;
                    end
                end
                LANE_WAIT: begin
                    if (lane_answer) begin
                        resp_rdata     <= lane_refused ? 32'd0 : lane_data;
                        resp_error     <= lane_refused;
                        ack_toggle     <= abandoned ? 1'b0 : access_toggle;
                        abandoned      <= 1'b0;
                        open_lane <= 4'b0000;
                        state          <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Capture the held access once its request is seen
    always @(posedge clk) begin
        if (reset_n && access_begin) begin
            access_addr  <= hold_addr;
            access_wdata <= hold_wdata;
            access_write <= hold_write;
        end
    end

    // Lane access word
    always @(posedge clk) begin
        if (state == DECODE && lane_ok) begin
            cfg_write <= access_write;
            cfg_addr  <= access_addr[11:2];
            cfg_wdata <= access_wdata;
        end
    end

    // Status bits
    wire frame_clear = state == DECODE && status_write && access_wdata[1];

    always @(posedge clk) begin
        if (!reset_n) begin
            idle_q      <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            idle_q <= units_idle && !(|busy_q);
            if (frame_fault)
                frame_error <= 1'b1;
            else if (frame_clear)
                frame_error <= 1'b0;
        end
    end

    // Event counters
    always @(posedge clk) begin
        if (!reset_n) begin
            frame_errors   <= 32'd0;
            update_count   <= 32'd0;
            edge_count     <= 32'd0;
            fill_count     <= 32'd0;
            conflict_count <= 32'd0;
        end else begin
            frame_errors   <= frame_errors + frame_fault;
            update_count   <= update_count + update_beat;
            edge_count     <= edge_count + edge_beat;
            fill_count     <= fill_count + fill_beat;
            conflict_count <= conflict_count + conflict;
        end
    end

endmodule
