// APB slave

module eat_tile_apb_slave (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_reset_n,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [15:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output reg  [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,
    output reg         apb_active,
    output reg         request_toggle,
    output reg  [15:0] hold_addr,
    output reg  [31:0] hold_wdata,
    output reg         hold_write,
    input  wire        ack_toggle,
    input  wire [31:0] resp_rdata,
    input  wire        resp_error,
    input  wire        core_ready
);

    localparam IDLE  = 2'd0;
    localparam START = 2'd1;
    localparam WAIT  = 2'd2;

    localparam STATUS_ADDR = 16'h0004;

    reg [1:0] state;
    reg       core_reset_flag;
    reg       ready_q;
    reg       slverr_q;

    wire ack_seen;
    wire core_running;

    // Synchronize the acknowledge and the core reset state
    eat_sync u_ack_sync (
        .clk (pclk),
        .d   (ack_toggle),
        .q   (ack_seen)
    );

    eat_sync u_core_state_sync (
        .clk (pclk),
        .d   (core_ready),
        .q   (core_running)
    );

    // An access starts on its setup cycle, or on an access cycle whose setup
    // cycle fell in reset. The access cycle that sees apb_ready is not a start.
    wire access_start = apb_sel && (!apb_enable || !ready_q);

    wire handshake_idle = ack_seen == request_toggle;
    wire status_access  = hold_addr == STATUS_ADDR;
    wire status_clear   = hold_write && status_access && !resp_error && hold_wdata[2];

    // Merge the core reset flag into STATUS reads
    wire [31:0] flag_word = status_access ? {29'd0, core_reset_flag, 2'd0} : 32'd0;
    wire [31:0] read_word = resp_error ? 32'd0 : (resp_rdata | flag_word);

    // Access state
    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            state           <= IDLE;
            ready_q         <= 1'b0;
            slverr_q        <= 1'b0;
            apb_rdata       <= 32'd0;
            apb_active      <= 1'b0;
            core_reset_flag <= !core_running;
        end else begin
            apb_active <= 1'b1;
            ready_q    <= 1'b0;
            slverr_q   <= 1'b0;
            apb_rdata  <= 32'd0;

            if (!core_running)
                core_reset_flag <= 1'b1;

            case (state)
                IDLE: begin
                    if (access_start)
                        state <= START;
                end
                START: begin
                    if (!core_running) begin
                        ready_q    <= 1'b1;
                        slverr_q   <= 1'b1;
                        state      <= IDLE;
                    end else if (handshake_idle) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (!core_running) begin
                        ready_q    <= 1'b1;
                        slverr_q   <= 1'b1;
                        state      <= IDLE;
                    end else if (handshake_idle) begin
                        ready_q    <= 1'b1;
                        slverr_q   <= resp_error;
                        apb_rdata  <= read_word;
                        state      <= IDLE;
                        if (status_clear)
                            core_reset_flag <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Clear the request toggle one cycle after the reset state drops, so the
    // core sees the slave in reset before it sees the toggle move.
    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            if (!apb_active)
                request_toggle <= 1'b0;
        end else if (state == START && core_running && handshake_idle) begin
            request_toggle <= !request_toggle;
        end
    end

    // Hold the access while it is open
    always @(posedge pclk) begin
        if (state == IDLE && access_start) begin
            hold_addr  <= apb_addr;
            hold_wdata <= apb_wdata;
            hold_write <= apb_write;
        end
    end

    // Mask the completion with the raw reset. The synchronized reset acts two
    // pclk edges late, and no completion may show while presetn is low.
    assign apb_ready  = ready_q && presetn;
    assign apb_slverr = slverr_q && presetn;

endmodule
